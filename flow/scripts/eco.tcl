source flow/config.tcl
source flow/scripts/rules.tcl
set_thread_count $threads

set database [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$build_dir/6_final.odb"}]
read_db $database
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
apply_clock_layers

set ::clock_tree_built 1
read_sdc constraints/vdp_flow.sdc

# parasitics: sign-off's SPEF of each corner when given, else the stored global route; extraction
# would drop the router's patches from the database that this script writes
set spef_given 1
foreach corner $corners {
    if {![info exists ::env(ECO_SPEF_$corner)] || $::env(ECO_SPEF_$corner) eq ""} {
        set spef_given 0
    }
}
if {$spef_given} {
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF_$corner)
    }
} else {
    if {![grt::have_routes]} {
        error "eco: $database holds no global route and no SPEF was given"
    }
    estimate_parasitics -global_routing
}

proc slack_summary {} {
    set summary {}
    foreach corner $::corners {
        lappend summary [format "%s setup %.1f ps, hold %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
    }
    return [join $summary "; "]
}
set before [slack_summary]
puts "eco: before, $before"

# the cells as they stand, so that only new and resized cells move and only their nets are rerouted
remove_fillers
set existing {}
set placed {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        $inst setPlacementStatus LOCKED
    }
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# buffer_ports at placement leaves clock inputs alone, so apb_clk still meets the test clock mux;
# every input that meets anything but a buffer gets one beside its pin
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
            -buffer_name port_buffer -net_name [$bterm getName]_buffered
        puts "eco: buffer on port [$bterm getName]"
    }
}

# repair
set setup_margin 0
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# legalise the new and resized cells only
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    # taps, macros and other fixed cells are in the database already but were never locked
    if {![dict exists $existing $name]} {
        lappend moved $name
    } elseif {[dict get $existing $name] ne [[$inst getMaster] getName]} {
        if {[dict exists $placed $name]} {
            $inst setPlacementStatus PLACED
        }
        lappend moved $name
    }
}
# a round of this size belongs before detailed routing; placed into finished wiring it left the
# router with 81,201 violations after three passes in route-1
set eco_cell_limit 500
if {[llength $moved] > $eco_cell_limit} {
    error "eco: [llength $moved] new or resized cells, more than $eco_cell_limit; repair them before detailed routing"
}
apply_padding
detailed_placement
foreach name [dict keys $placed] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# wires of every net whose pins changed or whose cells moved or changed go, and are routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set touched [expr {![dict exists $pins_before [$net getName]]
        || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[dict exists $placed $name]} {
                lassign [dict get $placed $name] master location
                if {$master ne [[[$iterm getInst] getMaster] getName]
                        || $location ne [[$iterm getInst] getLocation]} {
                    set touched 1
                    break
                }
            }
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
# Pins beside a new cell can lose every access point to the wires already there, and the router
# then stops with DRT-1231 on a net that the round did not touch (u_apb.request_wdata[16]_reg/SE in
# route-3). The signal nets of every cell that touches a new or resized cell in its row, within one
# site, are routed again too. A 2 um reach in every direction sent 9,040 nets back in route-5.
set reach [[[lindex [$block getRows] 0] getSite] getWidth]
set bin_size [expr {10 * [$block getDbUnitsPerMicron]}]
set bins {}
foreach name $moved {
    set box [[$block findInst $name] getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    for {set i [expr {$x1 / $bin_size}]} {$i <= $x2 / $bin_size} {incr i} {
        for {set j [expr {$y1 / $bin_size}]} {$j <= $y2 / $bin_size} {incr j} {
            dict lappend bins $i,$j [list $x1 $y1 $x2 $y2]
        }
    }
}
set neighbours 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}]
    if {![dict exists $bins $key]} {
        continue
    }
    set near 0
    foreach area [dict get $bins $key] {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] > $y1 + $reach && [$box yMin] < $y2 - $reach} {
            set near 1
            break
        }
    }
    if {!$near} {
        continue
    }
    incr neighbours
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}

# A pin can still be left without an access point, and the router then stops on DRT-1231. eco_run.sh then
# lists the pin and runs the round again from the start, since a second router run in the same session
# reroutes every net. The signal wires of every cell within a micron of a listed pin's cell go too. The
# committed list holds route-6's pin, whose cause the tile-edge rule below now covers; it stays so that
# release 1.0's round clears the same nets and repeats exactly.
set blocked_pins [expr {[info exists ::env(ECO_BLOCKED_PINS)] ? $::env(ECO_BLOCKED_PINS) : ""}]
if {$blocked_pins ne "" && [file exists $blocked_pins]} {
    set file [open $blocked_pins]
    set pins [split [string trim [read $file]] "\n"]
    close $file
    set margin [$block getDbUnitsPerMicron]
    foreach pin $pins {
        set name [file dirname $pin]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "eco: listed pin $pin has no instance in this database, passed over"
            continue
        }
        set area [$inst getBBox]
        set cleared 0
        foreach other [$block getInsts] {
            set box [$other getBBox]
            if {[$box xMax] < [$area xMin] - $margin || [$box xMin] > [$area xMax] + $margin
                    || [$box yMax] < [$area yMin] - $margin || [$box yMin] > [$area yMax] + $margin} {
                continue
            }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr rerouted
                    incr cleared
                }
            }
        }
        puts "eco: blocked pin $pin, $cleared nets beside it to route again"
    }
}
# The router's first pass opens every tile of seven gcells on a routed database. A kept wire that ends on a
# cell's pin exactly on a tile edge makes that pin a terminal of the tile on the wire's side, which keeps
# only its own access points, and the router stops with DRT-1231 when none lies inside it. In route-6 the
# SE net of u_verdict.s3_wait[37]_reg ended on the pin's M2 strap at x 143.640 um, 36 tiles of 3.990 um,
# and the nearest access point was 9 nm east. Such nets are routed again from the start. Macro pins
# are left out, since a register file's pin on a tile edge was seen not to stop the router.
proc tile_edge_nets {tile} {
    set block [ord::get_db_block]
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set points {}
        $decoder begin [$net getWire]
        set layer ""
        set last ""
        while {[set op [$decoder next]] != 12} {
            switch $op {
                0 - 1 - 2 - 3 {
                    set layer [[$decoder getLayer] getName]
                    set last ""
                }
                4 - 5 {
                    set last [lrange [$decoder getPoint] 0 1]
                    lassign $last x y
                    if {$x % $tile == 0 || $y % $tile == 0} {
                        lappend points [list $layer $x $y]
                    }
                }
                6 - 7 {
                    if {$last ne ""} {
                        lassign $last x y
                        if {$x % $tile == 0 || $y % $tile == 0} {
                            set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                            lappend points [list [[$via getBottomLayer] getName] $x $y] \
                                [list [[$via getTopLayer] getName] $x $y]
                        }
                    }
                    set layer [[$decoder getLayer] getName]
                }
            }
        }
        if {[llength $points] == 0} {
            continue
        }
        set hit 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] origin_x origin_y
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set orient [$inst getOrient]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                        continue
                    }
                    set x1 [$box xMin]
                    set y1 [$box yMin]
                    set x2 [$box xMax]
                    set y2 [$box yMax]
                    if {$orient in {MY R180}} {
                        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
                    }
                    if {$orient in {MX R180}} {
                        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
                    }
                    if {$orient ni {R0 MX MY R180}} {
                        error "eco: [$inst getName] has orientation $orient"
                    }
                    foreach point $points {
                        lassign $point name x y
                        if {$name eq [$layer getName] && $x >= $origin_x + $x1 && $x <= $origin_x + $x2
                                && $y >= $origin_y + $y1 && $y <= $origin_y + $y2} {
                            set hit 1
                        }
                    }
                }
            }
        }
        if {$hit} {
            lappend nets $net
        }
    }
    return $nets
}

set gcells [[$block getGCellGrid] getGridX]
set tile [expr {7 * ([lindex $gcells 1] - [lindex $gcells 0])}]
set edge_nets [tile_edge_nets $tile]
foreach net $edge_nets {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco: [llength $edge_nets] nets end on a pin at a router tile edge of [expr {double($tile) / $dbu}] um and are routed again"

puts "eco: [llength $moved] new or resized cells, $neighbours cells beside them, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -verbose 1
set violations [drt::detailed_route_num_drvs]

global_connect
set output [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build_dir/7_eco.odb"}]
write_db $output
check_placement -verbose -report_file_name $report_dir/eco_placement.json

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $output].spef
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
set after [slack_summary]
set file [open $report_dir/eco_summary.txt w]
puts $file "before: $before"
puts $file "after: $after"
puts $file "new or resized cells: [llength $moved]"
puts $file "nets routed again: $rerouted"
puts $file "router_violations: $violations"
close $file
puts "eco: after, $after, $violations router violations"
