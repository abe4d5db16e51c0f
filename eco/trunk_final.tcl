source eco/trunk.tcl

# final pass
# Each session before this one routed round held wiring, which the router takes as fixed: it reports no
# marker between two held nets, and it judges a routed net's line ends against held wiring more leniently
# than against routed wiring. On the assembled database LVS found three shorts that no session had
# reported (trunk-4): two between trunk nets of different batches and one between a trunk net and a signal
# net. Here every net is a routed net again, and the router finds and repairs what is left in place.
# The settling rounds run the same pass on their own databases.
set final_passes 10
set from $::env(TRUNK_FINAL_FROM)
set to $::env(TRUNK_FINAL_TO)
read_db $from
set block [ord::get_db_block]
read_guides $eco_dir/guides_all.txt
apply_clock_layers
set begin [clock seconds]
detailed_route -output_drc $to.drc.rpt -droute_end_iter $final_passes -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "clock_trunk: final pass routed in [expr {[clock seconds] - $begin}] s with $violations violations"
if {$violations != 0} {
    error "clock_trunk: the final pass ended with $violations violations"
}

write_db $to.odb
write_def $to.def
set physical {}
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $to.v
