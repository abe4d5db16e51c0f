source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]

# A trunk wire below M6 is a pin-access stub when it lies inside the box of one of the net's pins
# grown by stub_reach_um on every side, which leaves room for the via stack from an M1 cell pin and
# a jog of a few tracks around its neighbours.
set stub_reach_um 1.0

proc fail {message} {
    puts "check_clock_layers: FAIL $message"
    exit 1
}

if {![file exists $database]} {
    fail "missing $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

foreach lib $libs(slow) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/vdp_flow.sdc

lassign $clock_layers trunk_bottom trunk_top
set bottom_level [[$tech findLayer $trunk_bottom] getRoutingLevel]
set top_level [[$tech findLayer $trunk_top] getRoutingLevel]

# sinks: register clock pins, and macro pins that carry a clock
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
}
proc pin_name {iterm} {
    return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# trunk nets: clock nets that reach no sink; the others are leaf nets and route as signals
set trunks {}
set leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set clock 0
    set leaf 0
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || ![sta::is_clock $pin]} {
            continue
        }
        set clock 1
        if {[$iterm isInputSignal]
                && ([dict exists $sinks [pin_name $iterm]] || [[[$iterm getInst] getMaster] isBlock])} {
            set leaf 1
        }
    }
    if {$clock && $leaf} {
        incr leaves
    } elseif {$clock} {
        lappend trunks $net
    }
}
if {[llength $trunks] == 0} {
    fail "no clock trunk net found"
}

# stub boxes around every pin of a net, ports included
proc stub_boxes {net reach} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    return $boxes
}

proc inside_any {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box u1 v1 u2 v2
        if {$x1 >= $u1 && $y1 >= $v1 && $x2 <= $u2 && $y2 <= $v2} {
            return 1
        }
    }
    return 0
}

set reach [expr {round($stub_reach_um * $dbu)}]
set unrouted 0
set low_length 0
set stub_length 0
set above_length 0
set trunk_length 0
set offenders {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    set boxes [stub_boxes $net $reach]
    set net_low 0
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set level [[$shape getTechLayer] getRoutingLevel]
            set length [$shape getLength]
            set trunk_length [expr {$trunk_length + $length}]
            if {$level > $top_level} {
                set above_length [expr {$above_length + $length}]
                dict set offenders [$net getName] 1
            } elseif {$level < $bottom_level} {
                if {[inside_any [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $boxes]} {
                    set stub_length [expr {$stub_length + $length}]
                } else {
                    set net_low [expr {$net_low + $length}]
                }
            }
        }
    }
    if {$net_low > 0} {
        set low_length [expr {$low_length + $net_low}]
        dict set offenders [$net getName] 1
    }
}

proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}
set result "[llength $trunks] trunk nets and $leaves leaf nets; trunk wire [um $trunk_length] um,\
of which [um $low_length] um below $trunk_bottom outside pin stubs, [um $above_length] um above $trunk_top,\
[um $stub_length] um in stubs within $stub_reach_um um of a pin"
# the offending nets, for the trunk ECO
if {[info exists ::env(CHECK_OFFENDERS)]} {
    set file [open $::env(CHECK_OFFENDERS) w]
    foreach name [dict keys $offenders] {
        puts $file $name
    }
    close $file
}
if {$unrouted > 0} {
    fail "$unrouted trunk nets have no routing; $result"
}
if {[dict size $offenders] > 0} {
    fail "$result; nets [lrange [dict keys $offenders] 0 4][expr {[dict size $offenders] > 5 ? " ..." : ""}]"
}
puts "check_clock_layers: ok $result"
