source flow/config.tcl
source flow/scripts/rules.tcl
set_thread_count $threads
set step $::env(ROUTE_STEP)
set force_detail [expr {[info exists ::env(FORCE_DETAIL)] && $::env(FORCE_DETAIL) eq "1"}]
set overflow_file $report_dir/global_route_overflow.txt

# congestion map, in a session of its own because save_image needs the gui; the global router
# stores every overflowing gcell as a marker
if {$step eq "image"} {
    read_db $build_dir/5_1_grt.odb
    set block [ord::get_db_block]
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set markers [$block findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        gui::select_marker_category $markers
    }
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    save_image -width 1600 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        expr {double($value) / $dbu}
    }] $report_dir/congestion.png
    exit
}

# detailed routing starts only from a global route without overflow
proc overflow_gate {} {
    set file [open $::overflow_file]
    set overflow [lindex [split [string trim [read $file]]] 0]
    close $file
    if {$overflow > 0 && !$::force_detail} {
        puts "route: global routing left $overflow tracks of overflow, see $::report_dir/congestion.rpt\
and $::report_dir/congestion.png; detailed routing is not started (FORCE_DETAIL=1 starts it anyway)"
        exit 1
    }
}

# and with setup and hold met on its parasitics at both corners
proc timing_gate {} {
    set file [open $::report_dir/global_route_summary.txt]
    set misses {}
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+) setup_wns_ps (\S+) hold_wns_ps (\S+)$} $line -> corner setup hold]} {
            if {$setup < 0 || $hold < 0} {
                lappend misses "$corner setup $setup ps, hold $hold ps"
            }
            incr ::timing_lines
        }
    }
    close $file
    if {$::timing_lines == 0} {
        error "route: no slack line in $::report_dir/global_route_summary.txt"
    }
    if {[llength $misses] > 0 && !$::force_detail} {
        puts "route: global route misses timing ([join $misses {; }]); detailed routing is not started\
(FORCE_DETAIL=1 starts it anyway)"
        exit 1
    }
}
set timing_lines 0

# the trunk stages of detailed routing start only when both gates pass
if {$step eq "gate"} {
    overflow_gate
    timing_gate
    exit
}

read_db $build_dir/5_cts.odb
set block [ord::get_db_block]

# corners
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use

# Extraction gave long signal nets a median of 1.22 times the capacitance that the global route's
# estimate gave them in route-1 (runs/correlation.rst), so the estimate here carries that factor.
set capacitance_scale 1.2
foreach {layer rc} $layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [expr {[lindex $rc 1] * $capacitance_scale}]
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -layers $clock_layers

set ::clock_tree_built 1
read_sdc constraints/vdp_flow.sdc

# reserved tracks
# the floorplan obstructs them; a database without those obstructions gets them here
set reserved_obstructions 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $reserved_track_layers} {
        incr reserved_obstructions
    }
}
if {$reserved_obstructions == 0} {
    reserve_tracks
}

# layers
# trunk nets take the clock range; the leaf nets, which drive registers, route as signals
apply_clock_layers
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
# The reserved tracks are already obstructed on M6 and M7. A derate there as well left the trunk layers
# short in the comparison array, and the router's overflow passes then sent trunk nets round it: one
# 52 um trunk net took about 160 um, the skew on global-route parasitics rose to 202 ps and the first
# global route took 21 minutes (runs/route_3.rst).
set_global_routing_layer_adjustment [join $clock_layers -] 0

# clock trunk rule
# The global router gives layers to nets with a non-default rule first. Without one, the trunk
# nets came last in route-1, found M6 or M7 full at an edge and were moved to M4 and M5 for the
# rest of their length. The rule keeps each layer's own width and spacing, so it takes no extra track.
# It has an entry on every routing layer, M8 and M9 included although the layer limits keep the trunk
# off them, because the DEF reader rejects a rule that lacks a layer (ODB-0387) and the trunk stages
# read DEF copies of the block.
set tech [ord::get_db_tech]
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] >= 1} {
        set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
        $layer_rule setWidth [$layer getWidth]
        $layer_rule setSpacing [$layer getSpacing]
    }
}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set clock 0
    set leaf 0
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "NULL" && [sta::is_clock $pin]} {
            set clock 1
            if {[get_property $pin is_register_clock]} {
                set leaf 1
            }
        }
    }
    if {$clock && !$leaf && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "route: $trunk_nets clock trunk nets take the trunk rule"

# The incremental route after a repair reroutes every net whose pins moved, and in route-3 it laid
# nine such trunk nets below M6 that the first route had kept on M6 and M7 (runs/route_3.rst). The
# tree's buffers and gates therefore stay where they are while the repairs are legalised.
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $trunk_rule} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                dict set tree_cells [$inst getName] $inst
            }
        }
    }
}
puts "route: [dict size $tree_cells] tree cells stay in place through the repairs"
proc legalise {} {
    dict for {name inst} $::tree_cells {
        $inst setPlacementStatus LOCKED
    }
    apply_padding
    detailed_placement
    dict for {name inst} $::tree_cells {
        $inst setPlacementStatus PLACED
    }
}

# the router writes the report only when it leaves congestion, and then also keeps its markers
proc global_route_overflow {report} {
    set overflow 0
    if {![file exists $report]} {
        set markers [[ord::get_db_block] findMarkerCategory "Global route"]
        if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
            error "global route left congestion markers but no report $report"
        }
        return 0
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {overflow:(-?\d+)} $line -> value] && $value > 0} {
            incr overflow $value
        }
    }
    close $file
    return $overflow
}

# markers of an earlier route would read as the next route's
proc clear_route_markers {} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
}

# reports of an earlier run would read as this run's
foreach report {congestion_first.rpt congestion_repair_design.rpt congestion_repair_timing.rpt congestion.rpt} {
    file delete -force $report_dir/$report
}

pin_access
global_route \
    -congestion_report_file $report_dir/congestion_first.rpt \
    -allow_congestion \
    -verbose
set first_overflow [global_route_overflow $report_dir/congestion_first.rpt]
puts "route: global route overflow $first_overflow"

# Repair on global-route parasitics, with margins that cover the drift measured from the global
# route to the extracted route (runs/correlation.rst), so that detailed routing starts with setup,
# hold and slew met and the round after routing stays small. Every legalisation keeps the padding.
# Hold lost 2.2 ps or less at nine endpoints in ten, so its margin is kept at the tree stage's 10 ps
# and the few that lose more are left to the round after routing; 20 ps cost about 7,400 buffers.
set slew_margin 30
set cap_margin 20
set setup_margin 60
set hold_margin 10

proc report_slack {after} {
    foreach corner $::corners {
        puts [format "route: after %s, %s setup %.1f ps, hold %.1f ps" $after $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
    }
}

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
legalise
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $delay_cells
report_slack "hold repair"
global_route -start_incremental
legalise
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

# Hold buffers and resizing leave a few slews over, and these are mended last. The reroute after the
# hold repair and the slew buffers can take back more hold than its margin (19 ps at a lane bank's
# data input in build-3), so hold is repaired once more ahead of the last legalisation.
estimate_parasitics -global_routing
report_slack "the first reroute"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_slack "slew repair"
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $delay_cells
clear_route_markers
global_route -start_incremental
legalise
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# the kit has no antenna rules, so this repairs nothing until it gets some
repair_antennas -iterations 3
check_antennas -report_file $report_dir/global_route_antennas.txt
global_connect

set overflow [global_route_overflow $report_dir/congestion.rpt]
set file [open $overflow_file w]
puts $file "$overflow tracks of overflow after repair ($first_overflow at the first global route)"
close $file

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $report_dir/global_route_setup.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $report_dir/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.txt
foreach corner $corners {
    report_clock_skew -setup -scenes $corner > $report_dir/global_route_skew_$corner.txt
    report_clock_skew -hold -scenes $corner >> $report_dir/global_route_skew_$corner.txt
}
set file [open $report_dir/global_route_summary.txt w]
foreach corner $corners {
    puts $file [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
puts $file [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file "overflow $overflow"
close $file

write_db $build_dir/5_1_grt.odb

check_placement -verbose -report_file_name $report_dir/global_route_placement.json
