source eco/trunk.tcl
source eco/trunk_fixes.tcl

# the ECO database
# The start database with the rerouted trunk nets' wiring laid from each batch's result, the fix's or
# the polish's; every cell, fill included, and every other wire stays as it was.
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set results [open $eco_dir/polish.txt]
set violations [lindex [read $results] 1]
close $results
if {$violations != 0} {
    error "clock_trunk: the polish ended with $violations violations"
}
set laid 0
for {set colour 1} {$colour <= [batch_count]} {incr colour} {
    dict for {name entry} [def_net_entries $eco_dir/batch_$colour.def [batch_nets $colour]] {
        lay_wire [find_net $name] $entry
        incr laid
    }
}
set fix [fix_entries]
dict for {name entry} $fix {
    lay_wire [find_net $name] $entry
}
set polished [read_list $eco_dir/polish_trunks.txt]
if {[llength $polished] > 0} {
    dict for {name entry} [def_net_entries $eco_dir/polish_route.def $polished] {
        lay_wire [find_net $name] $entry
    }
}
puts "clock_trunk: $laid trunk nets laid from [batch_count] batches, [dict size $fix] of them again from the fix,\
[llength $polished] trunk nets from the polish"

# the signal nets whose paths after the polish differ from the start's, compared as sorted lists
foreach name [read_list $eco_dir/trunk_nets.txt] {
    set trunk($name) 1
}
set original [def_net_entries $start_dir/6_final.def *]
set repaired [def_net_entries $eco_dir/polish.def *]
set rerouted {}
set layers {}
dict for {name entry} $repaired {
    if {[info exists trunk($name)]} {
        continue
    }
    if {![dict exists $original $name]} {
        error "clock_trunk: the polish has a net $name that the start has not"
    }
    set before [lsort [wire_paths $name [dict get $original $name]]]
    set after [lsort [wire_paths $name $entry]]
    if {$before ne $after} {
        set net [find_net $name]
        foreach shape [wire_shapes $net] {
            dict set layers [lindex $shape 0 0] 1
        }
        lay_wire $net $entry
        foreach shape [wire_shapes $net] {
            dict set layers [lindex $shape 0 0] 1
        }
        lappend rerouted $name
    }
}
set file [open $eco_dir/rerouted.txt w]
puts $file [join $rerouted \n]
close $file
puts "clock_trunk: [llength $rerouted] signal nets laid from the polish, with wiring before or after on\
[lsort [dict keys $layers]]"
write_db $eco_dir/apply.odb
