source flow/scripts/trunk.tcl

# final pass
# Every session before this one routed round held wiring, which the router takes as fixed and judges
# more leniently than routed wiring, and it reports no marker between two held nets. Here every net is
# a routed net again and the router mends what is left in place, as in the clock trunk ECO's final pass.
set final_passes 20
set from $::env(TRUNK_FINAL_FROM)
set to $::env(TRUNK_FINAL_TO)
read_db $from
read_guides $eco_dir/guides_all.txt
apply_clock_layers
set begin [clock seconds]
detailed_route -output_drc $to.drc.rpt -droute_end_iter $final_passes -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "clock_trunk: final pass routed in [expr {[clock seconds] - $begin}] s with $violations violations"
if {$violations != 0} {
    error "clock_trunk: the final pass ended with $violations violations"
}
set low [low_trunk]
puts "clock_trunk: after the final pass, [dict size $low] trunk nets below M6 outside their pin stubs\
([tcl::mathop::+ 0 {*}[dict values $low]] shapes): [dict keys $low]"
write_db $to.odb
write_def $to.def
set file [open $to.txt w]
puts $file "router_violations $violations"
puts $file "detailed_route_seconds [expr {[clock seconds] - $begin}]"
puts $file "trunk_nets_below_m6 [dict size $low]"
close $file
