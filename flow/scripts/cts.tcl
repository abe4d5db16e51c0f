source flow/config.tcl
source flow/scripts/rules.tcl
source flow/scripts/scan.tcl
source flow/scripts/restitch.tcl
set_thread_count $threads

read_db $build_dir/4_place.odb
set block [ord::get_db_block]

# corners
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $dont_use

# parasitic estimates
# Every clock wire is estimated with the signal layers' RC, because the leaf nets route there and
# set the skew; route-1 built its tree with the M6 and M7 RC and missed 105 ps on one leaf net. The
# trunk, which routes on M6 and M7, then comes out slow by about the same amount on every branch.
foreach {layer rc} $layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
apply_clock_layers

read_sdc constraints/vdp_flow.sdc

# register-file clock pins
# The tree builder puts macro clock pins on a tree of their own, which is balanced only coarsely
# against the registers, so they leave the clock here and are hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {[sta::is_clock $pin]} {
            dict lappend macro_clocks [$inst getName] [list $iterm $net]
            $iterm disconnect
        }
    }
}
if {[dict size $macro_clocks] == 0} {
    error "cts: no macro clock pin found"
}
puts "cts: [dict size $macro_clocks] macros taken off the clock for the tree"

# tree
# Clock buffers are LVT. The tree builder's dummy loads are left out because it cannot find the
# physical cell of a Liberty cell from the second corner. Its non-default rule on the root nets is
# left out too, because the congested global route gave up those rules one phase of 50 iterations
# at a time; the clock layers and the reserved tracks already keep the trunk apart.
# Leaf clusters are bounded to 12 sinks within 20 um, so that no leaf net spans the 65 um that set
# route-1's skew and clock slew, and the clock gates, which the builder clusters as macros, to 4
# within 40 um. Below the root the builder would otherwise use the root buffer at every level.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx24_ASAP7_75t_L \
    -tree_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 20 \
    -macro_clustering_size 4 \
    -macro_clustering_max_diameter 40 \
    -balance_levels \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets
unset_dont_use $slvt_cells
set_dont_use $dont_use
report_cts -out_file $report_dir/cts_tree.txt

apply_padding
detailed_placement

# port budgets now follow the tree through at_mean_arrival
set ::clock_tree_built 1
read_sdc constraints/vdp_flow.sdc
estimate_parasitics -placement

proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    error "cts: [$inst getName] has no $direction pin"
}

proc sta_pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rising-edge latency of one clock at a pin, per corner, midway between early and late arrival;
# empty where another clock reaches the pin too (the apb registers behind the test clock mux)
proc clock_latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> corner path_clock]} {
                if {$path_clock ne $clock} {
                    $paths finish
                    return {}
                }
                dict lappend times $corner [$path arrival]
            }
        }
        $paths finish
    }
    return [dict map {corner values} $times {
        expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
    }]
}

# register tree of a clock source net: the nets reached through buffers alone, never through a
# clock gate or an inverter, each with the latency at its driver
proc register_tree {source_net clock} {
    set tree {}
    set frontier [list $source_net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || [$master isBlock]
                        || ![get_property -object_type liberty_cell [$master getName] is_buffer]} {
                    continue
                }
                set output [signal_iterm $inst output]
                if {[$output getNet] eq "NULL"} {
                    continue
                }
                set latency [clock_latency [sta_pin $output] $clock]
                if {[dict size $latency] > 0} {
                    lappend tree [list [$output getNet] [centre [$inst getBBox]] $latency]
                }
                lappend next [$output getNet]
            }
        }
        set frontier $next
    }
    return $tree
}

# register clock pins below a cell, through buffers and clock gates
proc sinks_below {inst} {
    set sinks {}
    set frontier [list [[signal_iterm $inst output] getNet]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set name [[$load getMaster] getName]
                if {[dict exists $::register_clock_pins [sta_pin $iterm]]} {
                    lappend sinks [sta_pin $iterm]
                } elseif {$name eq $::clock_gate_cell || [get_property -object_type liberty_cell $name is_buffer]} {
                    lappend next [[signal_iterm $load output] getNet]
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

proc mean_latency {pins clock} {
    set sums {}
    set count 0
    foreach pin $pins {
        set latency [clock_latency $pin $clock]
        if {[dict size $latency] == 0} {
            continue
        }
        dict for {corner time} $latency {
            dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
        }
        incr count
    }
    return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

proc latency_error {latency means} {
    set error 0.0
    dict for {corner mean} $means {
        set error [expr {max($error, abs([dict get $latency $corner] - $mean))}]
    }
    return $error
}

sta::worst_slack_cmd max
set clock_name clk
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins $pin 1
}
# the register tree starts on the net that the macro clock pins left
set source_net [lindex [dict get $macro_clocks [lindex [dict keys $macro_clocks] 0]] 0 1]
set tree [register_tree $source_net $clock_name]

# each macro's clock pins get a buffer of their own beside the pin edge
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set groups {}
dict for {macro_name pins} $macro_clocks {
    set macro [$block findInst $macro_name]
    lassign [lindex $pins 0] first_iterm
    lassign [centre [$first_iterm getBBox]] pin_x pin_y
    set name [regsub -all {[^A-Za-z0-9_]} [string map {\\ ""} "clkbuf_macro_$macro_name"] _]
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [signal_iterm $buffer output] connect $net
    foreach pin $pins {
        [lindex $pin 0] connect $net
    }
    set box [$macro getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - 2 * [$macro_buffer getWidth]}]
    } else {
        set x [expr {[$box xMax] + [$macro_buffer getWidth]}]
    }
    $buffer setLocation $x [expr {$pin_y - $row_height / 2}]
    $buffer setPlacementStatus PLACED
    dict set groups $name [list [signal_iterm $buffer input] [lmap pin $pins {sta_pin [lindex $pin 0]}]]
}

# clock gates hung on the register tree, and its leaf buffers that drive registers alone
foreach node $tree {
    lassign $node net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {$name eq $clock_gate_cell} {
            dict set groups [$inst getName] [list $iterm [sinks_below $inst]]
        } elseif {[get_property -object_type liberty_cell $name is_buffer]} {
            set loads [[[signal_iterm $inst output] getNet] getITerms]
            set registers 0
            foreach load $loads {
                if {[dict exists $register_clock_pins [sta_pin $load]]} {
                    incr registers
                }
            }
            if {$registers > 0 && $registers == [llength $loads] - 1} {
                dict set groups [$inst getName] [list $iterm [sinks_below $inst]]
            }
        }
    }
}

# Every group is hung on the register tree net whose latency, plus the group's own delay below it,
# comes nearest the registers' mean latency as the tree builder left it, among the nets within reach
# of its clock pin that no group drives, so that no group hangs below another. The group's delay is
# measured on the net it hangs on, a net once tried counts with the latency measured there, and the
# last round chooses among the tried nets only.
set reach [expr {60 * $dbu}]
set macro_reach [expr {100 * $dbu}]
set tolerance 8e-12
set group_nets {}
foreach group [dict keys $groups] {
    lassign [dict get $groups $group] input
    dict set group_nets [[signal_iterm [$input getInst] output] getNet] 1
}
foreach group [dict keys $groups] {
    lassign [dict get $groups $group] input sinks
    if {[llength $sinks] == 0} {
        dict unset groups $group
        continue
    }
    lassign [centre [$input getBBox]] pin_x pin_y
    set distances {}
    foreach node $tree {
        lassign $node net location
        lassign $location x y
        if {![dict exists $group_nets $net]} {
            lappend distances [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        }
    }
    set distances [lsort -integer -index 1 $distances]
    set group_reach [expr {[string match clkbuf_macro_* $group] ? $macro_reach : $reach}]
    set limit [expr {max($group_reach, [lindex $distances 0 1])}]
    set candidates {}
    foreach entry $distances {
        if {[lindex $entry 1] <= $limit} {
            lappend candidates [lindex $entry 0]
        }
    }
    if {[$input getNet] eq "NULL"} {
        $input connect [lindex $candidates 0]
    }
    dict set groups $group [list $input $sinks $candidates]
}

# each round moves the groups worst first, at most two of them onto any one net, because many
# groups moved onto one net at once slow it down for all of them
set measured {}
set delays {}
set rounds 5
set arrivals_per_net 2
for {set round 0} {$round <= $rounds} {incr round} {
    set moves 0
    if {$round > 0} {
        set order {}
        dict for {group entry} $groups {
            lassign $entry input
            lappend order [list $group [latency_error [dict get $measured $group [$input getNet]] $means]]
        }
        set arrivals {}
        foreach item [lsort -real -decreasing -index 1 $order] {
            lassign $item group current_error
            if {$current_error < $tolerance} {
                break
            }
            lassign [dict get $groups $group] input sinks candidates
            set best ""
            foreach net $candidates {
                if {[dict exists $arrivals $net] && [dict get $arrivals $net] >= $arrivals_per_net} {
                    continue
                }
                if {[dict exists $measured $group $net]} {
                    set error [latency_error [dict get $measured $group $net] $means]
                } elseif {$round < $rounds && [dict exists $delays $group] && [dict exists $latencies $net]} {
                    set predicted [dict map {corner time} [dict get $latencies $net] {
                        expr {$time + [dict get $delays $group $corner]}
                    }]
                    set error [latency_error $predicted $means]
                } else {
                    continue
                }
                if {$best eq "" || $error < $best_error} {
                    set best $net
                    set best_error $error
                }
            }
            if {$best ne "" && $best ne [$input getNet] && $best_error < $current_error - $tolerance} {
                $input disconnect
                $input connect $best
                dict incr arrivals $best
                incr moves
            }
        }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    if {$round == 0} {
        set means [mean_latency [dict keys $register_clock_pins] $clock_name]
    }
    set latencies {}
    foreach node $tree {
        lassign $node net
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set latency [clock_latency [sta_pin $driver] $clock_name]
            if {[dict size $latency] > 0} {
                dict set latencies $net $latency
            }
        }
    }
    set worst 0.0
    dict for {group entry} $groups {
        lassign $entry input sinks candidates
        set net [$input getNet]
        if {$net eq "NULL"} {
            continue
        }
        set latency [mean_latency $sinks $clock_name]
        if {[dict size $latency] == 0} {
            dict unset groups $group
            continue
        }
        dict set measured $group $net $latency
        if {[dict exists $latencies $net] && [dict size [dict get $latencies $net]] > 0} {
            dict set delays $group [dict map {corner time} $latency {
                expr {$time - [dict get $latencies $net $corner]}
            }]
        }
        set worst [expr {max($worst, [latency_error $latency $means])}]
    }
    puts [format "cts: balance round %d, %d of %d groups moved, worst group %.1f ps from the mean" \
        $round $moves [dict size $groups] [expr {$worst * 1e12}]]
}

# clock buffers left without a load
# Moving a group off the net that the tree builder gave it can leave that net's buffer, and delay
# buffers above it, driving nothing; they are removed until none is left.
set removed 0
while {1} {
    set unloaded {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {[$driver isOutputSignal] && [get_property -object_type liberty_cell [[$inst getMaster] getName] is_buffer]} {
            lappend unloaded $inst $net
        }
    }
    if {[llength $unloaded] == 0} {
        break
    }
    foreach {inst net} $unloaded {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "cts: $removed clock buffers without a load removed"

set file [open $report_dir/cts_balance.txt w]
puts $file [format "mean register latency: %s" [join [dict values [dict map {corner time} $means {
    format "%s %.1f ps" $corner [expr {$time * 1e12}]}]] ", "]]
dict for {group entry} $groups {
    lassign $entry input sinks candidates
    set latency [dict get $measured $group [$input getNet]]
    puts $file [format "%s, %d sinks, on %s: %s" [string map {\\ ""} $group] [llength $sinks] \
        [string map {\\ ""} [[$input getNet] getName]] [join [dict values [dict map {corner time} $latency {
            format "%s %+.1f ps" $corner [expr {($time - [dict get $means $corner]) * 1e12}]
        }]] ", "]]
}
close $file

# scan chains by leaf net, now that the leaf nets exist
restitch_scan_chains $build_dir/scan_chains_cts.txt

apply_padding
detailed_placement
estimate_parasitics -placement

# timing repair at both corners
set setup_margin 0
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# The kit's HB delay cells are barred with the other weak cells, but for hold they give the most
# delay for their area, so hold repair may use them.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
# hold buffers on the register-file inputs cost setup elsewhere, so setup is repaired once more
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect

apply_padding
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# reports
foreach corner $corners {
    report_clock_skew -setup -scenes $corner > $report_dir/cts_skew_$corner.txt
    report_clock_skew -hold -scenes $corner >> $report_dir/cts_skew_$corner.txt
}
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $report_dir/cts_setup.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $report_dir/cts_hold.txt
set file [open $report_dir/cts_summary.txt w]
foreach corner $corners {
    puts $file [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
puts $file [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt

# registers on port paths against the mean latency, which sign-off holds to 5% of the period or 30 ps
sta::worst_slack_cmd max
set means [mean_latency [dict keys $register_clock_pins] $clock_name]
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
# the test controls reach every scan flop but are held constant in both sign-off modes
set inputs [lmap port [all_inputs -no_clocks] {
    expr {[get_full_name $port] in {scan_en test_mode} ? [continue] : $port}
}]
set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set offsets {}
foreach cell $port_cells {
    if {![dict exists $registers [get_full_name $cell]]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
            set latency [clock_latency $pin $clock_name]
            if {[dict size $latency] > 0} {
                lappend offsets [list [get_full_name $pin] [latency_error $latency $means]]
            }
        }
    }
}
set offsets [lsort -real -decreasing -index 1 [lsort -unique $offsets]]
set file [open $report_dir/cts_port_registers.txt w]
puts $file [format "%d registers on port paths, the farthest %.1f ps from the mean latency" \
    [llength $offsets] [expr {[lindex $offsets 0 1] * 1e12}]]
foreach offset [lrange $offsets 0 19] {
    puts $file [format "%-60s %6.1f ps" [lindex $offset 0] [expr {[lindex $offset 1] * 1e12}]]
}
close $file

# insertion delay, and each register file's clock pins against the flops beside it
set latencies {}
foreach pin [dict keys $register_clock_pins] {
    set latency [clock_latency $pin $clock_name]
    if {[dict size $latency] > 0} {
        lappend latencies [list $pin $latency {*}[centre [[[sta::sta_to_db_pin $pin] getInst] getBBox]]]
    }
}
set file [open $report_dir/cts_insertion.txt w]
foreach corner $corners {
    set times [lsort -real [lmap entry $latencies {dict get [lindex $entry 1] $corner}]]
    puts $file [format "%s insertion delay: min %.1f ps, mean %.1f ps, max %.1f ps over %d sinks" $corner \
        [expr {[lindex $times 0] * 1e12}] [expr {[::tcl::mathop::+ 0 {*}$times] / [llength $times] * 1e12}] \
        [expr {[lindex $times end] * 1e12}] [llength $times]]
}
set neighbourhood [expr {30 * $dbu}]
foreach macro_name [lsort [dict keys $macro_clocks]] {
    foreach pin_entry [dict get $macro_clocks $macro_name] {
        set iterm [lindex $pin_entry 0]
        lassign [centre [$iterm getBBox]] pin_x pin_y
        set neighbours {}
        foreach entry $latencies {
            lassign $entry pin latency x y
            if {abs($x - $pin_x) + abs($y - $pin_y) <= $neighbourhood} {
                lappend neighbours [lindex $entry 1]
            }
        }
        set own [clock_latency [sta_pin $iterm] $clock_name]
        set line [format "%s/%s, %d flops within 30 um:" [string map {\\ ""} $macro_name] \
            [[$iterm getMTerm] getName] [llength $neighbours]]
        foreach corner $corners {
            if {[llength $neighbours] == 0 || [dict size $own] == 0} {
                append line " $corner no comparison"
                continue
            }
            set mean [expr {[::tcl::mathop::+ 0 {*}[lmap latency $neighbours {dict get $latency $corner}]] \
                / [llength $neighbours]}]
            append line [format " %s pin %.1f ps, flops %.1f ps, spread %+.1f ps" $corner \
                [expr {[dict get $own $corner] * 1e12}] [expr {$mean * 1e12}] \
                [expr {([dict get $own $corner] - $mean) * 1e12}]]
        }
        puts $file $line
    }
}
close $file

write_db $build_dir/5_cts.odb

check_placement -verbose -report_file_name $report_dir/cts_placement.json
