source eco/trunk.tcl

# settling round, the database for its final pass
# The final pass's database with the round's trunk nets laid from the trunk side and every signal net
# whose paths the signal side changed. What the signal side left is mended by the final pass.
set round $::env(TRUNK_SETTLE_ROUND)
set from $::env(TRUNK_SETTLE_FROM)
set dir $eco_dir/settle_$round
read_db $from.odb
set trunks [read_list $dir/trunks.txt]
dict for {name entry} [def_net_entries $dir/route.def $trunks] {
    lay_wire [find_net $name] $entry
}
foreach name [read_list $eco_dir/trunk_nets.txt] {
    set trunk($name) 1
}
set before [def_net_entries $from.def *]
set moved {}
dict for {name entry} [def_net_entries $dir/signal.def *] {
    if {[info exists trunk($name)]} {
        continue
    }
    if {![dict exists $before $name]} {
        error "clock_trunk: the signal side has a net $name that the final pass has not"
    }
    if {[lsort [wire_paths $name [dict get $before $name]]] ne [lsort [wire_paths $name $entry]]} {
        lay_wire [find_net $name] $entry
        lappend moved $name
    }
}
set file [open $dir/signal.txt]
set violations [lindex [read $file] 1]
close $file
puts "clock_trunk: settling round $round, [llength $trunks] trunk nets and [llength $moved] signal nets laid,\
$violations violations left by the signal side"
write_db $dir/apply.odb
