source flow/scripts/trunk.tcl
source eco/trunk_fixes.tcl
source flow/scripts/trunk_refixes.tcl

# trunk nets still below M6 after the fix
# The batches' and the fix's wiring is laid and judged by the check's rule. Nets still below M6 are
# routed again together, with every other trunk net held and 0.5 um windows at their pins, cut back
# where two windows of one net meet.
read_db $eco_dir/hold.odb
set block [ord::get_db_block]
dict for {name entry} [trunk_entries 0] {
    lay_wire [find_net $name] $entry
}
set low [low_trunk]
set names [dict keys $low]
set file [open $eco_dir/refix_nets.txt w]
puts -nonewline $file [join $names \n]
close $file
puts "clock_trunk: [llength $names] trunk nets below M6 after the fix: $names"
if {[llength $names] == 0} {
    close [open $eco_dir/refix.def w]
    exit
}

foreach name [read_list $eco_dir/trunk_nets.txt] {
    set net [find_net $name]
    if {$name in $names} {
        odb::dbWire_destroy [$net getWire]
    } else {
        hold_net $net
    }
}
write_guides $names $eco_dir/guides_refix.txt
read_guides $eco_dir/guides_refix.txt
set windows {}
foreach name $names {
    lappend windows {*}[separate_windows [find_net $name] [um_to_dbu $strap_window_um]]
}
set obstructions [close_outside $windows]
puts "clock_trunk: [llength $windows] windows, $obstructions obstructions on each of $window_layers"

apply_clock_layers
set begin [clock seconds]
detailed_route -output_drc $eco_dir/refix.drc.rpt -droute_end_iter $batch_passes -verbose 1
set violations [drt::detailed_route_num_drvs]
set low [low_trunk_of $names]
puts "clock_trunk: [llength $names] trunk nets routed again in [expr {[clock seconds] - $begin}] s with $violations\
violations, [dict size $low] of them below M6 outside their pin stubs: [dict keys $low]"
write_def $eco_dir/refix.def
