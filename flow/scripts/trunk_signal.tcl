source flow/scripts/trunk.tcl
source eco/trunk_fixes.tcl
source flow/scripts/trunk_refixes.tcl

# signal nets round the held trunk
# The global route's DEF copy with every trunk net's wiring laid and held as special wiring, so that
# the router keeps it as it is, and every signal net routed from its own guides.
read_block_def $eco_dir/5_1_grt.def
set block [ord::get_db_block]
set held 0
dict for {name entry} [trunk_entries] {
    set net [find_net $name]
    lay_wire $net $entry
    hold_net $net
    incr held
}
set trunk_count [llength [read_list $eco_dir/trunk_nets.txt]]
if {$held != $trunk_count} {
    error "clock_trunk: $held of $trunk_count trunk nets laid from the batches"
}
puts "clock_trunk: $held trunk nets held"

# A marker against the held trunk can be cleared only by moving the trunk, which this session may not
# do, so the passes are capped and what is left goes to the final pass.
set signal_passes 40
read_guides $eco_dir/guides_all.txt
apply_clock_layers
set begin [clock seconds]
detailed_route -output_drc $eco_dir/signal.drc.rpt -drc_report_iter_step 10 -droute_end_iter $signal_passes -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "clock_trunk: signal nets routed in [expr {[clock seconds] - $begin}] s with $violations violations"
write_def $eco_dir/signal.def
set file [open $eco_dir/signal.txt w]
puts $file "violations $violations"
close $file
