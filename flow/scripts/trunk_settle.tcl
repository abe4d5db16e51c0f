source flow/scripts/trunk.tcl

# settling round, trunk side
# As in the clock trunk ECO, the trunk nets that the final pass left below M6 are routed again alone,
# round every other net held, with M2 to M5 obstructed outside windows of strap_window_um at their pins.

# Windows of one net that meet are shrunk in steps of 0.05 um until every group of them fits inside the
# 1 um box of one of its pins, or they reach window_um. Cutting such windows straight back to window_um,
# as the refix does, left the two A pins of clknet_0_u_out.rpl_entry_regs[2].lane[2].lane_clk, which lie
# under a VSS strap on M5, without room for a legal via to M6, and the trunk side ended each round with
# the same M5 spacing marker to the strap.
proc grown_windows {pins sizes} {
    set windows {}
    foreach pin $pins size $sizes {
        lassign $pin x1 y1 x2 y2
        lappend windows [list [expr {$x1 - $size}] [expr {$y1 - $size}] [expr {$x2 + $size}] [expr {$y2 + $size}]]
    }
    return $windows
}

proc window_groups {windows gap} {
    set count [llength $windows]
    for {set i 0} {$i < $count} {incr i} {
        set group($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $windows $i] ax1 ay1 ax2 ay2
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $windows $j] bx1 by1 bx2 by2
            if {$ax1 - $gap < $bx2 && $bx1 < $ax2 + $gap && $ay1 - $gap < $by2 && $by1 < $ay2 + $gap} {
                set from $group($j)
                for {set k 0} {$k < $count} {incr k} {
                    if {$group($k) == $from} {
                        set group($k) $group($i)
                    }
                }
            }
        }
    }
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        dict lappend groups $group($i) $i
    }
    return [dict values $groups]
}

proc fitted_windows {net} {
    set pins [pin_windows $net 0]
    set stubs [pin_windows $net [um_to_dbu 1.0]]
    set narrow [um_to_dbu $::window_um]
    set step [um_to_dbu 0.05]
    set gap [um_to_dbu $::separation_um]
    set sizes [lrepeat [llength $pins] [um_to_dbu $::strap_window_um]]
    while 1 {
        set windows [grown_windows $pins $sizes]
        set shrunk 0
        foreach group [window_groups $windows $gap] {
            if {[llength $group] < 2} {
                continue
            }
            set x1 [tcl::mathfunc::min {*}[lmap i $group {lindex $windows $i 0}]]
            set y1 [tcl::mathfunc::min {*}[lmap i $group {lindex $windows $i 1}]]
            set x2 [tcl::mathfunc::max {*}[lmap i $group {lindex $windows $i 2}]]
            set y2 [tcl::mathfunc::max {*}[lmap i $group {lindex $windows $i 3}]]
            set fits 0
            foreach i $group {
                lassign [lindex $stubs $i] u1 v1 u2 v2
                if {$x1 >= $u1 && $y1 >= $v1 && $x2 <= $u2 && $y2 <= $v2} {
                    set fits 1
                    break
                }
            }
            if {$fits} {
                continue
            }
            foreach i $group {
                if {[lindex $sizes $i] > $narrow} {
                    lset sizes $i [expr {max($narrow, [lindex $sizes $i] - $step)}]
                    set shrunk 1
                }
            }
        }
        if {!$shrunk} {
            return [list $windows $sizes]
        }
    }
}

set round $::env(TRUNK_SETTLE_ROUND)
set from $::env(TRUNK_SETTLE_FROM)
set dir $eco_dir/settle_$round
file mkdir $dir
read_block_def $from.def
set block [ord::get_db_block]
set trunks [dict keys [low_trunk]]
set file [open $dir/trunks.txt w]
puts -nonewline $file [join $trunks \n]
close $file
if {[llength $trunks] == 0} {
    close [open $dir/route.def w]
    close [open $dir/route.drc.rpt w]
    close [open $dir/signals.txt w]
    puts "clock_trunk: settling round $round, no trunk wire below M6"
    exit
}

set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[$net getName] in $trunks} {
        odb::dbWire_destroy [$net getWire]
    } else {
        hold_net $net
        incr held
    }
}
puts "clock_trunk: settling round $round, [llength $trunks] trunk nets below M6 to route again round $held held\
nets: $trunks"
write_guides $trunks $dir/guides.txt
read_guides $dir/guides.txt
set windows {}
set micron [$block getDbUnitsPerMicron]
foreach name $trunks {
    lassign [fitted_windows [find_net $name]] net_windows sizes
    lappend windows {*}$net_windows
    puts "clock_trunk: settling round $round, $name pin windows grown by\
[lmap size $sizes {format %.2f [expr {double($size) / $micron}]}] um"
}
close_outside $windows

apply_clock_layers
set begin [clock seconds]
detailed_route -output_drc $dir/route.drc.rpt -droute_end_iter $batch_passes -verbose 1
set low [low_trunk_of $trunks]
puts "clock_trunk: settling round $round, [llength $trunks] trunk nets routed in [expr {[clock seconds] - $begin}] s\
with [drt::detailed_route_num_drvs] violations, [dict size $low] of them below M6 outside their pin stubs"
write_def $dir/route.def

# markers against supply wiring
# A trunk net with a marker against a supply strap is moved below M6 by the final pass, the only way to
# clear it, so the round stops here rather than run a final pass that cannot settle.
foreach name [read_list $eco_dir/trunk_nets.txt] {
    set trunk($name) 1
}
set supply {}
set signals {}
foreach line [read_list $dir/route.drc.rpt] {
    if {![regexp {^\s*srcs:} $line]} {
        continue
    }
    set names [lmap source [regexp -all -inline {net:\S+} $line] {string range $source 4 end}]
    foreach name $names {
        if {$name in {VDD VSS}} {
            lappend supply $line
        } elseif {![info exists trunk($name)] && $name ni $signals} {
            lappend signals $name
        }
    }
}
set file [open $dir/signals.txt w]
puts -nonewline $file [join $signals \n]
close $file
puts "clock_trunk: settling round $round, [llength $signals] signal nets named by the trunk side's markers: $signals"
if {[llength $supply] > 0} {
    error "clock_trunk: settling round $round, the trunk side left [llength $supply] markers against supply\
wiring: [join $supply {, }]"
}
