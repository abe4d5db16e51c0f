source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_cts.odb"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set clock_name clk

proc fail {message} {
    puts "report_clock_tree: FAIL $message"
    exit 1
}

if {![file exists $database]} {
    fail "missing $database"
}
if {$mode ni {func shift}} {
    fail "CLOCK_MODE must be func or shift"
}
read_db $database
set block [ord::get_db_block]
set tree_corners {slow typical fast}
define_corners {*}$tree_corners
foreach corner $tree_corners {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# placement estimates, as the tree stage builds with
foreach {layer rc} $layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
estimate_parasitics -placement

set ::clock_tree_built 1
set vdp_mode $mode
read_sdc constraints/vdp_flow.sdc

proc is_buffer {master} {
    set cell [sta::find_liberty_cell [$master getName]]
    return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

# buffers by place in the tree, and the stages from the clock port to each register
set counts {}
set gated_nets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $clock_gate_cell} {
        dict incr counts "clock gates"
        continue
    }
    if {[$master isBlock] || ![is_buffer $master]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    dict incr counts clock_buffers
}
set stage_counts {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set buffers 0
    set gates 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        if {[$master getName] eq $clock_gate_cell} {
            incr gates
        } elseif {[is_buffer $master]} {
            incr buffers
        } else {
            break
        }
        set input [lindex [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK} ? $term : [continue]}}] 0]
        set net [$input getNet]
    }
    dict incr stage_counts "$buffers buffers, $gates gates"
}

# latency of the rising edge at each register and register-file clock pin, midway between early and late
sta::worst_slack_cmd max
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "NULL" && [sta::is_clock $pin]} {
                lappend sinks $pin
            }
        }
    }
}
set latencies {}
set worst_slew {}
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    set other 0
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                if {$clock eq $clock_name} {
                    dict lappend times $corner [$path arrival]
                } else {
                    set other 1
                }
            }
        }
        $paths finish
    }
    if {[dict size $times] == 0 || $other} {
        continue
    }
    dict for {corner values} $times {
        dict lappend latencies $corner [list [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}] \
            [string map {\\ ""} [get_full_name $pin]]]
    }
    set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "register-file" : "register"}]
    set slew [get_property $pin slew_max]
    if {![dict exists $worst_slew $kind] || $slew > [lindex [dict get $worst_slew $kind] 0]} {
        dict set worst_slew $kind [list $slew [get_full_name $pin]]
    }
}
if {[dict size $latencies] != [llength $tree_corners]} {
    fail "$clock_name reaches no sink at some corner"
}

puts "report_clock_tree: $database, $mode mode, placement estimates"
puts [format "  clock buffers %d, clock gates %d" [dict get $counts clock_buffers] [dict get $counts "clock gates"]]
foreach key [lsort [dict keys $stage_counts]] {
    puts [format "  registers behind %-22s %6d" $key [dict get $stage_counts $key]]
}
foreach corner $tree_corners {
    set entries [lsort -real -index 0 [dict get $latencies $corner]]
    set times [lmap entry $entries {lindex $entry 0}]
    set mean [expr {[::tcl::mathop::+ 0 {*}$times] / [llength $times]}]
    puts [format "  %-8s insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps over %d sinks (%s to %s)" $corner \
        [expr {[lindex $times 0] * 1e12}] [expr {$mean * 1e12}] [expr {[lindex $times end] * 1e12}] \
        [expr {([lindex $times end] - [lindex $times 0]) * 1e12}] [llength $times] \
        [lindex $entries 0 1] [lindex $entries end 1]]
}
foreach corner $tree_corners {
    puts [format "  %-8s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
dict for {kind entry} $worst_slew {
    puts [format "  worst %s clock-pin slew %.1f ps at %s" $kind [lindex $entry 0] [string map {\\ ""} [lindex $entry 1]]]
}
