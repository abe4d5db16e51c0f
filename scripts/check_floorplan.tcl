source flow/config.tcl
source flow/scripts/rules.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/scan_chains.txt"}]
foreach file [list $database $chain_file] {
    if {![file exists $file]} {
        puts "check: FAIL missing $file"
        exit 1
    }
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

set judged 0
proc check_result {name problems {detail ""}} {
    incr ::judged
    if {[llength $problems] == 0} {
        puts "check: $name ok $detail"
        return
    }
    incr ::failures
    puts "check: $name FAIL $detail"
    foreach problem [lrange $problems 0 19] {
        puts "    $problem"
    }
    if {[llength $problems] > 20} {
        puts "    ... [expr {[llength $problems] - 20}] more"
    }
}

proc overlaps {box x1 y1 x2 y2} {
    lassign $box u1 v1 u2 v2
    return [expr {$u1 < $x2 && $u2 > $x1 && $v1 < $y2 && $v2 > $y1}]
}

proc touches {box x1 y1 x2 y2} {
    lassign $box u1 v1 u2 v2
    return [expr {$u1 <= $x2 && $u2 >= $x1 && $v1 <= $y2 && $v2 >= $y1}]
}

proc polygon_points {polygon} {
    set points [$polygon getPoints]
    set list {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend list [$point getX] [$point getY]
    }
    if {[lrange $list 0 1] eq [lrange $list end-1 end]} {
        set list [lrange $list 0 end-2]
    }
    return $list
}

proc polygon_area {points} {
    set area 0.0
    set count [expr {[llength $points] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        set area [expr {$area + double([lindex $points [expr {2 * $i}]]) * [lindex $points [expr {2 * $j + 1}]]
            - double([lindex $points [expr {2 * $j}]]) * [lindex $points [expr {2 * $i + 1}]]}]
    }
    return [expr {abs($area) / 2.0}]
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# outline
# the die must be an L whose notch takes the northeast corner
set die [$block getDieArea]
set die_points [polygon_points [$block getDieAreaPolygon]]
set notch {}
foreach {x y} $die_points {
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        lappend notch $x $y
    }
}
set corner_taken 0
foreach {x y} $die_points {
    if {$x == [$die xMax] && $y == [$die yMax]} {
        set corner_taken 1
    }
}
if {[llength $die_points] != 12 || [llength $notch] != 2 || $corner_taken} {
    puts "check: outline FAIL the die is not an L with its notch at the northeast corner: $die_points"
    exit 1
}
lassign $notch notch_x notch_y
set notch_box [list $notch_x $notch_y [$die xMax] [$die yMax]]
puts "check: outline box [um [$die dx]] x [um [$die dy]] um, notch [um [expr {[$die xMax] - $notch_x}]]\
x [um [expr {[$die yMax] - $notch_y}]] um"

# utilisation over the L
# The outline is sized for 46% at synthesis. Taps, tie cells and placement repair add about
# three points; outside the band the outline no longer fits the netlist.
set utilisation_band {44.0 52.0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[polygon_area [polygon_points [$block getCoreAreaPolygon]]] / $dbu / $dbu}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set problems {}
lassign $utilisation_band low high
set detail [format "%.1f%% (cells %.1f um2, macros %.1f um2, core L %.1f um2)" \
    $utilisation $cell_area $macro_area $core_area]
# the band holds the placed design; the tree and hold buffers come on top of it later
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"} {
    puts "check: utilisation $detail after routing, not judged (the band applies to the placed design)"
} else {
    if {$utilisation < $low || $utilisation > $high} {
        lappend problems [format "%.1f%% is outside %.0f%% to %.0f%%" $utilisation $low $high]
    }
    check_result utilisation $problems $detail
}

# keep-outs: the notch holds no row, cell, tap, strap or pin, and is blocked on every layer
set problems {}
lassign $notch_box nx1 ny1 nx2 ny2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {*}$notch_box]} {
        lappend problems "row [$row getName]"
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {*}$notch_box]} {
        lappend problems "instance [$inst getName]"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {*}$notch_box]} {
                lappend problems "[$net getName] shape at ([um [$box xMin]], [um [$box yMin]])"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[touches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {*}$notch_box]} {
                lappend problems "pin [$bterm getName] on a notch edge"
            }
        }
    }
}
set hard_blockage 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0
            && [$box xMin] <= $nx1 && [$box yMin] <= $ny1 && [$box xMax] >= $nx2 && [$box yMax] >= $ny2} {
        set hard_blockage 1
    }
}
if {!$hard_blockage} {
    lappend problems "no hard placement blockage covers the notch"
}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $nx1 && [$box yMin] <= $ny1
                && [$box xMax] >= $nx2 && [$box yMax] >= $ny2} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend problems "no routing obstruction covers the notch on [$layer getName]"
    }
}
check_result keep-outs $problems

# pin sides
set problems {}
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        agu_* {set expected west}
        lsu_* {set expected east}
        apb_* - clk - rst_n - scan_* - test_mode {set expected south}
        default {set expected none}
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend problems "$name is not placed"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax] && [$box yMax] <= $notch_y} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side "north or notch"
    }
    dict incr counts $side
    if {$side ne $expected} {
        lappend problems "$name on the $side edge, expected $expected"
    }
}
check_result "pin sides" $problems [join [lmap {side count} $counts {string cat "$side $count"}] {, }]

# macro orientation: a macro turned by 90 degrees turns its M4 supply pins parallel to the
# M5 straps
set problems {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend problems "[$inst getName] is [$inst getOrient]"
    }
    if {![$inst isPlaced]} {
        lappend problems "[$inst getName] is not placed"
    }
}
if {$macro_count != 16} {
    lappend problems "$macro_count macros, expected 16"
}
check_result "macro orientation" $problems "($macro_count macros)"

# scan chains
# the file's order must also be the netlist's: scan_in, SI to QN through every flop, scan_out,
# through any buffers that repair put in; a scan flop is any cell with an SI pin, as repair may
# have resized it
proc buffered_nets {net} {
    set nets [list $net]
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
                    continue
                }
                set inputs 0
                set output NULL
                foreach pin [[$iterm getInst] getITerms] {
                    if {[$pin isInputSignal]} {
                        incr inputs
                    } elseif {[$pin isOutputSignal]} {
                        set output [$pin getNet]
                    }
                }
                if {$inputs == 1 && $output ne "NULL"} {
                    lappend next $output
                }
            }
        }
        lappend nets {*}$next
        set frontier $next
    }
    return $nets
}

set scan_chain_count 8
set problems {}
set channel [open $chain_file]
set chains {}
set chain ""
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> index scan_in scan_out length]} {
        set chain $index
        dict set chains $chain [list $scan_in $scan_out $length]
        set chain_flops($chain) {}
    } elseif {$chain ne "" && [regexp {^(\S+)\s+(true|inverted)\s+(value|complement)$} $line -> name]} {
        lappend chain_flops($chain) $name
    } elseif {$line ne ""} {
        lappend problems "unparsed line: $line"
    }
}
close $channel
set lengths {}
set seen {}
dict for {index header} $chains {
    lassign $header scan_in_name scan_out_name declared
    set flops $chain_flops($index)
    lappend lengths [llength $flops]
    if {[llength $flops] != $declared} {
        lappend problems "chain $index lists [llength $flops] flops, its header says $declared"
    }
    set scan_in [$block findBTerm $scan_in_name]
    set scan_out [$block findBTerm $scan_out_name]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend problems "chain $index has no port $scan_in_name or $scan_out_name"
        continue
    }
    set net [$scan_in getNet]
    foreach name $flops {
        if {[dict exists $seen $name]} {
            lappend problems "$name is on chains [dict get $seen $name] and $index"
        }
        dict set seen $name $index
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL" || [[$inst getMaster] findMTerm SI] eq "NULL"} {
            lappend problems "chain $index: $name is not a scan flop of the database"
            break
        }
        if {$net eq "NULL" || [[$inst findITerm SI] getNet] ni [buffered_nets $net]} {
            lappend problems "chain $index: SI of $name is not driven by the chain"
            break
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL" || [$scan_out getNet] ni [buffered_nets $net]} {
        lappend problems "chain $index does not end on $scan_out_name"
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}
if {[dict size $chains] != $scan_chain_count} {
    lappend problems "[dict size $chains] chains, expected $scan_chain_count"
}
if {[dict size $seen] != $scan_flops} {
    lappend problems "chains hold [dict size $seen] flops, the database $scan_flops scan flops"
}
if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > 0.05 * $longest} {
        lappend problems "lengths $shortest to $longest differ by more than 5%"
    }
}
check_result "scan chains" $problems "(lengths $lengths)"

# routing layers: signals on M2 to M7, clock trunks on M6 and M7, supplies alone on M8 and M9
set problems {}
set layer_numbers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_numbers [$layer getName] [$layer getRoutingLevel]
    }
}
lassign $signal_layers signal_bottom signal_top
lassign $clock_layers clock_bottom clock_top
if {[dict get $layer_numbers $signal_top] > [dict get $layer_numbers M7]} {
    lappend problems "signal layers reach $signal_top"
}
if {$clock_bottom ne "M6" || $clock_top ne "M7"} {
    lappend problems "clock trunk layers are $clock_layers, the rule asks for M6 and M7"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {!$supply && [dict get $layer_numbers $layer] > [dict get $layer_numbers $signal_top]} {
                lappend problems "pin [$bterm getName] on $layer"
            }
            if {$supply && $layer ne "M9"} {
                lappend problems "supply pin [$bterm getName] on $layer"
            }
        }
    }
}
# the grid's only M6 and M7 shapes are the 0.072 um pads of its M5 to M8 stacks
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7}
                    && max([$box getDX], [$box getDY]) > 0.1 * $dbu} {
                lappend problems "[$net getName] strap on [[$box getTechLayer] getName] at\
([um [$box xMin]], [um [$box yMin]])"
            }
        }
    }
}
set top_routing [$block getMaxRoutingLayer]
if {$top_routing > [dict get $layer_numbers $signal_top]} {
    lappend problems "the database routes signals up to layer $top_routing"
}
foreach layer_name $reserved_track_layers {
    set layer [$tech findLayer $layer_name]
    set reserved [llength [reserved_track_positions $layer_name]]
    set obstructions 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && min([$box getDX], [$box getDY]) == [$layer getWidth]} {
            incr obstructions
        }
    }
    if {$obstructions != $reserved} {
        lappend problems "$obstructions obstructions for $reserved reserved tracks on $layer_name"
    }
}
set on_reserved [reserved_track_supply_shapes]
if {$on_reserved > 0} {
    lappend problems "$on_reserved supply shapes on reserved tracks"
}
check_result "routing layers" $problems "(signals $signal_bottom to $signal_top, clock trunks $clock_bottom to $clock_top)"

if {$failures > 0} {
    puts "check: $failures of $judged checks FAIL"
    exit 1
}
puts "check: all $judged checks pass"
