source flow/scripts/trunk.tcl
source eco/trunk_fixes.tcl
source flow/scripts/trunk_refixes.tcl

# settling round, trunk side
# As in the clock trunk ECO, the trunk nets that the final pass left below M6 are routed again alone,
# round every other net held, with M2 to M5 obstructed outside windows of strap_window_um at their pins.
# Two windows of one net that meet are cut back, as in the refix.
set round $::env(TRUNK_SETTLE_ROUND)
set from $::env(TRUNK_SETTLE_FROM)
set dir $eco_dir/settle_$round
file mkdir $dir
read_block_def $from.def
set block [ord::get_db_block]
set trunks [dict keys [low_trunk]]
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
    lappend windows {*}[separate_windows [find_net $name] [um_to_dbu $strap_window_um]]
}
close_outside $windows

apply_clock_layers
set begin [clock seconds]
detailed_route -output_drc $dir/route.drc.rpt -droute_end_iter $batch_passes -verbose 1
set low [low_trunk_of $trunks]
puts "clock_trunk: settling round $round, [llength $trunks] trunk nets routed in [expr {[clock seconds] - $begin}] s\
with [drt::detailed_route_num_drvs] violations, [dict size $low] of them below M6 outside their pin stubs"
write_def $dir/route.def
