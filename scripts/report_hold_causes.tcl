source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_cts.odb"}]
set hold_margin 10e-12

proc fail {message} {
    puts "report_hold_causes: FAIL $message"
    exit 1
}

if {![file exists $database]} {
    fail "missing $database"
}
read_db $database
set block [ord::get_db_block]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# the estimates that the tree stage repairs hold with
foreach {layer rc} $layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
estimate_parasitics -placement

# the flow's constraints, with both test controls free, as hold repair sees them
set ::clock_tree_built 1
read_sdc constraints/vdp_flow.sdc

set hold_cells {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        dict set hold_cells [$inst getName] 1
    }
}
if {[dict size $hold_cells] == 0} {
    fail "no hold buffer in $database"
}

# Each hold cell is charged to the endpoint behind it whose worst hold path, at either corner, runs
# through it and would have the least slack without its hold cells. That path gives the cause: what
# it runs between, the clock skew from launch to capture (FF's in the summary), and that slack. The
# pin at the end decides the mode, because the scan flop checks SI only with SE high and D only with
# SE low.
proc path_kind {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_property $path_end endpoint]
    if {[llength [get_ports -quiet [get_full_name $end]]] > 0} {
        return "func, to an output port"
    }
    set end_pin [sta::sta_to_db_pin $end]
    if {[[[$end_pin getInst] getMaster] isBlock]} {
        return "func, register-file input"
    }
    set from_port [expr {[llength [get_ports -quiet $start]] > 0}]
    set pin [[$end_pin getMTerm] getName]
    if {$pin eq "SI"} {
        return [expr {$from_port ? "shift, scan_in to SI" : "shift, QN to SI"}]
    }
    return [expr {$from_port ? "func, input port to D" : "func, flop to D"}]
}

set endpoints {}
dict for {name unused} $hold_cells {
    foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {
        dict set endpoints [get_full_name $pin] $pin
    }
}

set file [open $report_dir/hold_causes.tsv w]
puts $file [join {endpoint kind corner slack_ps skew_ps hold_delay_ps slack_without_ps hold_cells start} \t]
set charged {}
set paths {}
dict for {endpoint pin} $endpoints {
    foreach corner $corners {
        set path_end [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner -group_path_count 1] 0]
        if {$path_end eq ""} {
            continue
        }
        set points [get_property $path_end points]
        set launch [get_property [lindex $points 0] arrival]
        set capture [sta::time_sta_ui [sta::PathEnd_target_clk_delay $path_end]]
        set hold_delay 0.0
        set cells {}
        set previous ""
        foreach point $points {
            set point_pin [get_property $point pin]
            set inst_name [get_full_name [get_cells -of_objects $point_pin]]
            if {[dict exists $hold_cells $inst_name] && [get_property $point_pin direction] eq "output"} {
                set hold_delay [expr {$hold_delay + [get_property $point arrival] - $previous}]
                lappend cells $inst_name
            }
            set previous [get_property $point arrival]
        }
        set slack [get_property $path_end slack]
        set row [list $endpoint [path_kind $path_end] $corner $slack [expr {$capture - $launch}] $hold_delay \
            [expr {$slack - $hold_delay}] [llength $cells] [get_full_name [get_property $path_end startpoint]]]
        puts $file [join $row \t]
        dict set paths $endpoint $corner $row
        set without [expr {$slack - $hold_delay}]
        foreach cell $cells {
            if {![dict exists $charged $cell] || $without < [lindex [dict get $charged $cell] 2]} {
                dict set charged $cell [list $endpoint $corner $without]
            }
        }
    }
}
close $file

# a cell's cause, and the corners at which its path would miss the margin without hold cells
set rows {}
dict for {name unused} $hold_cells {
    set master [get_property [get_cells $name] ref_name]
    if {![dict exists $charged $name]} {
        lappend rows [list $name $master "on no worst path" "" 0]
        continue
    }
    lassign [dict get $charged $name] endpoint
    set needed {}
    foreach corner $corners {
        if {[dict exists $paths $endpoint $corner]} {
            lassign [dict get $paths $endpoint $corner] - kind - - skew - without
            if {$without < [sta::time_sta_ui $hold_margin]} {
                lappend needed $corner
            }
        }
    }
    set skew [lindex [dict get $paths $endpoint [lindex [dict keys [dict get $paths $endpoint]] end]] 4]
    lappend rows [list $name $master $kind [expr {[llength $needed] ? [join $needed " and "] : "neither"}] $skew]
}

# summary by cause
set summary {}
foreach row $rows {
    lassign $row name master kind needed skew
    set key [list $kind $needed]
    dict lappend summary $key [list $master $skew]
}
puts "report_hold_causes: [dict size $hold_cells] hold cells in $database, placement estimates"
puts [format "  %-30s %-16s %6s %6s %6s %10s" cause "needed at" cells delay buffer "mean skew"]
foreach key [lsort [dict keys $summary]] {
    lassign $key kind needed
    set entries [dict get $summary $key]
    set delay_cells [llength [lsearch -all -glob [lmap entry $entries {lindex $entry 0}] HB*]]
    set skews [lmap entry $entries {expr {[lindex $entry 1] eq "" ? [continue] : [lindex $entry 1]}}]
    set mean [expr {[llength $skews] ? [::tcl::mathop::+ 0 {*}$skews] / [llength $skews] : 0}]
    puts [format "  %-30s %-16s %6d %6d %6d %7.1f ps" $kind $needed [llength $entries] $delay_cells \
        [expr {[llength $entries] - $delay_cells}] $mean]
}
