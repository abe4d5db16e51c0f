source flow/scripts/trunk.tcl

# one batch of trunk nets, alone
# Earlier batches' wiring is laid and held, later batches' nets are made special without wires so that
# the router leaves them, and M2 to M5 are obstructed outside this batch's windows.
set colour $::env(TRUNK_BATCH)
read_db $eco_dir/hold.odb
set block [ord::get_db_block]
for {set earlier 1} {$earlier < $colour} {incr earlier} {
    dict for {name entry} [def_net_entries $eco_dir/batch_$earlier.def [batch_nets $earlier]] {
        set net [find_net $name]
        lay_wire $net $entry
        hold_net $net
    }
}
for {set later [expr {$colour + 1}]} {$later <= [batch_count]} {incr later} {
    foreach name [batch_nets $later] {
        [find_net $name] setSpecial
    }
}
set names [batch_nets $colour]
read_guides $eco_dir/guides_$colour.txt

foreach name $names {
    set in_batch($name) 1
}
set windows {}
foreach line [read_list $eco_dir/windows.txt] {
    regexp {^(\S+) (.*)$} $line -> name window
    if {[info exists in_batch($name)]} {
        lappend windows $window
    }
}
set obstructions [close_outside $windows]
puts "clock_trunk: batch $colour, [llength $names] nets, [llength $windows] windows,\
$obstructions obstructions on each of $window_layers"

apply_clock_layers
set begin [clock seconds]
detailed_route -output_drc $eco_dir/batch_$colour.drc.rpt -droute_end_iter $batch_passes -verbose 1
set violations [drt::detailed_route_num_drvs]
set low [low_trunk_of $names]
puts "clock_trunk: batch $colour routed in [expr {[clock seconds] - $begin}] s with $violations violations,\
[dict size $low] nets below M6 outside their pin stubs ([tcl::mathop::+ 0 {*}[dict values $low]] shapes)"
write_def $eco_dir/batch_$colour.def
set file [open $eco_dir/batch_$colour.txt w]
puts $file "violations $violations"
puts $file "trunk_nets_below_m6 [dict size $low]"
close $file
