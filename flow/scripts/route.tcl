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

if {$step eq "detail"} {
    overflow_gate
    read_db $build_dir/5_1_grt.odb
    apply_clock_layers
    set start [clock seconds]
    detailed_route \
        -output_drc $report_dir/route_drc.rpt \
        -drc_report_iter_step 10 \
        -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set file [open $report_dir/route_summary.txt w]
    puts $file "router_violations $violations"
    puts $file "detailed_route_seconds [expr {[clock seconds] - $start}]"
    close $file
    puts "route: $violations violations after detailed routing"
    write_db $build_dir/5_route.odb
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

foreach {layer rc} $layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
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

# reports of an earlier run would read as this run's
foreach report {congestion_first.rpt congestion_repair_design.rpt congestion.rpt} {
    file delete -force $report_dir/$report
}

pin_access
global_route \
    -congestion_report_file $report_dir/congestion_first.rpt \
    -allow_congestion \
    -verbose
set first_overflow [global_route_overflow $report_dir/congestion_first.rpt]
puts "route: global route overflow $first_overflow"

# repair on global-route parasitics; every legalisation keeps the padding
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
apply_padding
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# Hold is repaired after detailed routing, on extracted parasitics, because hold repair on the
# global route's parasitics had not finished its first iteration over 2,187 endpoints in 25 minutes.
estimate_parasitics -global_routing
set setup_margin 0
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental
apply_padding
detailed_placement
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
