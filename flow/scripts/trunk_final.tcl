source flow/scripts/trunk.tcl
source flow/scripts/trunk_edges.tcl

# final pass
# Every session before this one routed round held wiring, which the router takes as fixed and judges
# more leniently than routed wiring, and it reports no marker between two held nets. Here every net is
# a routed net again and the router mends what is left in place, as in the clock trunk ECO's final pass.
set final_passes 20
set from $::env(TRUNK_FINAL_FROM)
set to $::env(TRUNK_FINAL_TO)
read_db $from
read_guides $eco_dir/guides_all.txt

# A kept wire that ends on its own cell's pin exactly on a router tile edge leaves that pin without an
# access point, and the router stops on DRT-1231. Each pass shifts its tiles by whole gcells, so every
# such net at any gcell edge is cleared and routed again. trunk-first-1's first final pass stopped in its
# third pass on u_lfst.entry_slot[431]_reg/SI, whose net ended on the pin 2 gcells past a tile edge.
set block [ord::get_db_block]
set gcells [[$block getGCellGrid] getGridX]
set edge_nets [pin_edge_nets [expr {[lindex $gcells 1] - [lindex $gcells 0]}]]
foreach net $edge_nets {
    odb::dbWire_destroy [$net getWire]
}
puts "clock_trunk: [llength $edge_nets] nets end on a pin at a gcell edge and are routed again:\
[lmap net $edge_nets {$net getName}]"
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
