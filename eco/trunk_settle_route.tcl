source eco/trunk.tcl

# settling round, trunk side
# The final pass mends its markers with every net routed, and where a marker lies between two trunk nets
# it can move one of them below M6: on trunk-5's database the three nets of the shorts and line ends
# between trunk nets that the batches had hidden, 15.2 um in all. Each such net is routed again alone, as
# the polish routes a trunk net, round every other net held and with M2 to M5 obstructed outside a window
# of strap_window_um round each of its pins.
set round $::env(TRUNK_SETTLE_ROUND)
set from $::env(TRUNK_SETTLE_FROM)
set dir $eco_dir/settle_$round
file mkdir $dir
read_design $from.def
set block [ord::get_db_block]
set trunks {}
foreach name [read_list $eco_dir/trunk_nets.txt] {
    if {[llength [low_shapes [find_net $name]]] > 0} {
        lappend trunks $name
    }
}
set file [open $dir/trunks.txt w]
puts -nonewline $file [join $trunks \n]
close $file
if {[llength $trunks] == 0} {
    close [open $dir/route.def w]
    close [open $dir/route.drc.rpt w]
    puts "clock_trunk: settling round $round, no trunk wire below M6"
    exit
}

set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[$net getName] in $trunks} {
        odb::dbWire_destroy [$net getWire]
    } else {
        hold_net $net
        incr held
    }
}
puts "clock_trunk: settling round $round, [llength $trunks] trunk nets below M6 to route again round $held held\
nets: $trunks"
write_guides $trunks $dir/guides.txt
read_guides $dir/guides.txt
set windows {}
foreach name $trunks {
    lappend windows {*}[pin_windows [find_net $name] [um_to_dbu $strap_window_um]]
}
obstruct_outside $windows

apply_clock_layers
set begin [clock seconds]
detailed_route -output_drc $dir/route.drc.rpt -droute_end_iter $batch_passes -verbose 1
puts "clock_trunk: settling round $round, [llength $trunks] trunk nets routed in [expr {[clock seconds] - $begin}] s\
with [drt::detailed_route_num_drvs] violations"
write_def $dir/route.def
