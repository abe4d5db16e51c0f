source eco/trunk.tcl

# settling round, signal side
# From the final pass's DEF with every trunk net held, the round's trunk nets as its trunk side left
# them. The signal nets that the trunk side's markers name lose their wires and are routed again.
set settle_passes 20
set round $::env(TRUNK_SETTLE_ROUND)
set from $::env(TRUNK_SETTLE_FROM)
set dir $eco_dir/settle_$round
read_design $from.def
set block [ord::get_db_block]
set trunks [read_list $dir/trunks.txt]
set names [read_list $eco_dir/trunk_nets.txt]
foreach name $names {
    set trunk($name) 1
}
set settled [def_net_entries $dir/route.def $trunks]
foreach name $names {
    set net [find_net $name]
    if {[dict exists $settled $name]} {
        lay_wire $net [dict get $settled $name]
    }
    hold_net $net
}

set signals {}
foreach line [read_list $dir/route.drc.rpt] {
    if {![regexp {^\s*srcs:} $line]} {
        continue
    }
    foreach source [regexp -all -inline {net:\S+} $line] {
        set name [string range $source 4 end]
        if {$name in {VDD VSS} || [info exists trunk($name)] || $name in $signals} {
            continue
        }
        set net [find_net $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend signals $name
    }
}
puts "clock_trunk: settling round $round, [llength $signals] signal nets to route again: $signals"

read_guides $eco_dir/guides_all.txt
apply_clock_layers
set begin [clock seconds]
detailed_route -output_drc $dir/signal.drc.rpt -droute_end_iter $settle_passes -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "clock_trunk: settling round $round, signal side routed in [expr {[clock seconds] - $begin}] s with\
$violations violations"
write_def $dir/signal.def
set file [open $dir/signal.txt w]
puts $file "violations $violations"
close $file
