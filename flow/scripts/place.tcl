source flow/config.tcl
source flow/scripts/rules.tcl
source flow/scripts/scan.tcl
set step $::env(PLACE_STEP)
set_thread_count $threads

# picture of the placed block, in a session of its own because save_image needs the gui
if {$step eq "image"} {
    read_db $build_dir/4_place.odb
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    save_image -width 1600 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        expr {double($value) / $dbu}
    }] $report_dir/place.png
    exit
}

if {$step eq "global"} {
    read_db $build_dir/3_pdn.odb
} else {
    read_db $build_dir/4_1_gpl.odb
}

# corners
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use

# parasitic estimates
foreach {layer rc} $layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]

apply_padding

# reset to the readies
# Each port's ready is gated by its synchronised reset, which rst_n reaches in test mode through the
# synchroniser's bypass, and sign-off bounds rst_n to the ports. Synthesis shares that reset and its
# inverse with the reset of every unit, whose tree left the bound 15.6 and 25.6 ps short at global route
# (runs/area_power.rst). The readies get a private copy of the cells between the synchroniser and their
# gates, and the tree goes behind a buffer of its own, so that the bypass gate drives only a few loads.
proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc isolate_ready_reset {reset_name ports} {
    set block [ord::get_db_block]
    set reset [$block findNet $reset_name]
    if {$reset eq "NULL"} {
        error "place: no net $reset_name"
    }

    # the cells between the reset and each ready gate, found backwards from the port
    set chains [dict create]
    set direct {}
    foreach port $ports {
        set gate [net_driver [[$block findBTerm $port] getNet]]
        if {$gate eq ""} {
            error "place: nothing drives $port"
        }
        set found 0
        foreach input [signal_iterms $gate input] {
            set chain {}
            set net [$input getNet]
            while {$net ne $reset && [llength $chain] < 3} {
                set cell [net_driver $net]
                if {$cell eq "" || [llength [signal_iterms $cell input]] != 1} {
                    break
                }
                set chain [linsert $chain 0 $cell]
                set net [[lindex [signal_iterms $cell input] 0] getNet]
            }
            if {$net ne $reset} {
                continue
            }
            set found 1
            if {[llength $chain] == 0} {
                lappend direct $input
            } else {
                dict lappend chains $chain $input
            }
        }
        if {!$found} {
            error "place: $port is not gated by $reset_name"
        }
    }

    # a private copy of each chain for the ready gates
    set heads {}
    set copies 0
    dict for {chain inputs} $chains {
        set net $reset
        foreach cell $chain {
            set copy [odb::dbInst_create $block [$cell getMaster] "ready_reset_[incr copies]"]
            [lindex [signal_iterms $copy input] 0] connect $net
            if {$net eq $reset} {
                lappend heads [lindex [signal_iterms $copy input] 0]
            }
            set net [odb::dbNet_create $block "ready_reset_net_$copies"]
            [lindex [signal_iterms $copy output] 0] connect $net
        }
        foreach input $inputs {
            $input disconnect
            $input connect $net
        }
    }

    # every other load of the reset behind one buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] reset_tree_buffer]
    set tree [odb::dbNet_create $block reset_tree_n]
    set moved 0
    foreach iterm [$reset getITerms] {
        if {[$iterm isInputSignal] && $iterm ni $heads && $iterm ni $direct} {
            $iterm disconnect
            $iterm connect $tree
            incr moved
        }
    }
    [lindex [signal_iterms $buffer input] 0] connect $reset
    [lindex [signal_iterms $buffer output] 0] connect $tree
    puts "place: $reset_name drives [llength $direct] ready gates, $copies copied cells for the others,\
and a buffer for $moved other loads"
}

if {$step eq "global"} {
    swap_scan_flops
    global_connect
    isolate_ready_reset core_rst_n {agu_ready lsu_cmt_ready lsu_vio_ready lsu_sqh_ready lsu_iss_valid lsu_rpl_valid}
    global_connect
    read_sdc constraints/vdp_flow.sdc

    global_placement -timing_driven -density $place_density
    stitch_scan_chains $build_dir/scan_chains.txt

    write_db $build_dir/4_1_gpl.odb
    exit
}

read_sdc constraints/vdp_flow.sdc

# a buffer on every signal port, in LVT, so that no port meets logic directly
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
buffer_ports

# tie cells
# Every constant input gets a tie cell next to it, except the register files' unused write mask and
# data bits, which share one tie cell per macro and level beside the pin edge. A tie cell on each of
# those 736 pins was a tenth of the placed cells that are not flops or logic.
proc share_macro_ties {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set groups [dict create]
    foreach tie [$block getInsts] {
        if {[$tie getMaster] ne $master} {
            continue
        }
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $tie} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            dict lappend groups [[lindex $loads 0] getInst] [list $tie $net [lindex $loads 0]]
        }
    }
    set removed 0
    dict for {macro members} $groups {
        lassign [lindex $members 0] kept kept_net
        set low 1e12
        set high -1e12
        foreach member $members {
            lassign $member tie net pin
            set box [$pin getBBox]
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
            set pin_x [$box xMin]
            if {$tie ne $kept} {
                $pin disconnect
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                $pin connect $kept_net
                incr removed
            }
        }
        set box [$macro getBBox]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set x [expr {[$box xMin] - 2 * [$master getWidth]}]
        } else {
            set x [expr {[$box xMax] + [$master getWidth]}]
        }
        $kept setLocation $x [expr {round(($low + $high) / 2.0 - $row_height / 2.0)}]
        $kept setPlacementStatus PLACED
    }
    puts "ties: [expr {$removed + [dict size $groups]}] register-file pins share [dict size $groups] $master_name cells"
}
foreach tie [list $tie_high $tie_low] {
    repair_tie_fanout [join $tie /]
    share_macro_ties [lindex $tie 0]
}
estimate_parasitics -placement

# electrical repair in LVT; setup repair may then swap critical cells to SLVT
repair_design
unset_dont_use $slvt_cells
set_dont_use $dont_use
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
global_connect

detailed_placement
optimize_mirroring
estimate_parasitics -placement

# reports
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $report_dir/place_setup.txt
report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -format end \
    >> $report_dir/place_setup.txt
report_tns -digits 1 > $report_dir/place_tns.txt
report_wns -digits 1 >> $report_dir/place_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

set counts {macro 0 LVT 0 SLVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macro
    } elseif {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts SLVT
    } elseif {[string match *_ASAP7_75t_L $master]} {
        dict incr counts LVT
    } else {
        dict incr counts other
    }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
set file [open $report_dir/place_summary.txt w]
puts $file "instances [expr {$cells + [dict get $counts macro]}]"
puts $file "standard_cells $cells"
puts $file "macros [dict get $counts macro]"
puts $file [format "slvt %d %.1f%%" [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $cells}]]
puts $file [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# utilisation over the L: the die polygon less a ring of the core margin, which for any
# rectilinear outline is area - perimeter * margin + 4 * margin^2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {double([[$block getCoreArea] xMin] - [[$block getDieArea] xMin]) / $dbu}]
set corners_of_die [[$block getDieAreaPolygon] getPoints]
set points {}
for {set i 0} {$i < [$corners_of_die size]} {incr i} {
    set point [$corners_of_die get $i]
    lappend points [list [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]]
}
set die_area 0.0
set perimeter 0.0
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $a x1 y1
    lassign $b x2 y2
    set die_area [expr {$die_area + ($x1 * $y2 - $x2 * $y1) / 2.0}]
    set perimeter [expr {$perimeter + abs($x2 - $x1) + abs($y2 - $y1)}]
}
set core_area [expr {abs($die_area) - $perimeter * $margin + 4 * $margin * $margin}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "core_area_um2 %.1f" $core_area]
puts $file [format "utilisation %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $file

write_db $build_dir/4_place.odb

# flow checks, each of which stops the flow
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks]} {
    error "check: timing setup is incomplete"
}
check_placement -verbose -report_file_name $report_dir/place_check.json

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "check: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        lappend macros $inst
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "check: macros [$first getName] and [$second getName] overlap"
        }
    }
}

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "check: $unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "check: placement passed"
