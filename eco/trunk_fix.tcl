source eco/trunk.tcl

# crossings at the supply straps
# Where a batch's trunk wire still drops below M6 away from its pins, it is crossing an M5 strap under an
# M8 strap, and held signal wiring takes the few M6 tracks that the strap's stacks and the reserved tracks
# leave there. Those nets are routed once more as a batch of their own, with every held signal net that
# has M6 or M7 wiring within fix_reach_um of such a wire left out, for the repair to route again. A reach
# of 4 um left the same wire below M6 as 2 um.
set fix_reach_um 2.0
set stub_reach_um 1.0
read_db $eco_dir/hold.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bottom_level [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]

set reach [um_to_dbu $stub_reach_um]
set fix {}
set boxes {}
for {set colour 1} {$colour <= [batch_count]} {incr colour} {
    dict for {name entry} [def_net_entries $eco_dir/batch_$colour.def [batch_nets $colour]] {
        set net [find_net $name]
        lay_wire $net $entry
        set stubs [pin_windows $net $reach]
        set low 0
        foreach shape [wire_shapes $net] {
            lassign $shape layers x1 y1 x2 y2
            if {[llength $layers] > 1 || [[$tech findLayer $layers] getRoutingLevel] >= $bottom_level} {
                continue
            }
            set stub 0
            foreach box $stubs {
                lassign $box u1 v1 u2 v2
                if {$x1 >= $u1 && $y1 >= $v1 && $x2 <= $u2 && $y2 <= $v2} {
                    set stub 1
                    break
                }
            }
            if {!$stub} {
                lappend boxes [list $x1 $y1 $x2 $y2]
                set low 1
            }
        }
        if {$low} {
            odb::dbWire_destroy [$net getWire]
            lappend fix $name
        } else {
            hold_net $net
        }
    }
}
set file [open $eco_dir/fix_nets.txt w]
puts $file [join $fix \n]
close $file
puts "clock_trunk: [llength $fix] trunk nets with [llength $boxes] wires below M6 outside their pin stubs"

set released {}
if {[llength $fix] > 0} {
    foreach name [read_list $eco_dir/trunk_nets.txt] {
        set trunk($name) 1
    }
    set grow [um_to_dbu $fix_reach_um]
    set zones [lmap box $boxes {
        lassign $box x1 y1 x2 y2
        list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]
    }]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || ![$net isSpecial] || [info exists trunk([$net getName])]} {
            continue
        }
        set near 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                    if {$layer ni {M5 M6}} {
                        continue
                    }
                } elseif {[[$box getTechLayer] getName] ni {M6 M7}} {
                    continue
                }
                foreach zone $zones {
                    lassign $zone u1 v1 u2 v2
                    if {[$box xMin] < $u2 && $u1 < [$box xMax] && [$box yMin] < $v2 && $v1 < [$box yMax]} {
                        set near 1
                        break
                    }
                }
                if {$near} {
                    break
                }
            }
            if {$near} {
                break
            }
        }
        if {$near} {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
            lappend released [$net getName]
        }
    }
}
set file [open $eco_dir/fix_released.txt w]
puts $file [join $released \n]
close $file
puts "clock_trunk: [llength $released] held signal nets with M6 or M7 wiring within $fix_reach_um um left out"

# the nets' guides and windows, as for a batch
set violations 0
if {[llength $fix] > 0} {
    foreach name $fix {
        set in_fix($name) 1
    }
    set input [open $eco_dir/guides_all.txt]
    set output [open $eco_dir/guides_fix.txt w]
    set copy 0
    while {[gets $input line] >= 0} {
        if {!$copy && [info exists in_fix($line)]} {
            set copy 1
        }
        if {$copy} {
            puts $output $line
            if {$line eq ")"} {
                set copy 0
            }
        }
    }
    close $input
    close $output
    read_guides $eco_dir/guides_fix.txt

    set windows {}
    foreach line [read_list $eco_dir/windows.txt] {
        regexp {^(\S+) (.*)$} $line -> name window
        if {[info exists in_fix($name)]} {
            lappend windows $window
        }
    }
    set die [$block getDieArea]
    set bands [list [$die yMin] [$die yMax]]
    foreach window $windows {
        lappend bands [lindex $window 1] [lindex $window 3]
    }
    set bands [lsort -integer -unique $bands]
    set layers [lmap name $window_layers {$tech findLayer $name}]
    for {set i 0} {$i < [llength $bands] - 1} {incr i} {
        set low [lindex $bands $i]
        set high [lindex $bands [expr {$i + 1}]]
        set spans {}
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {$y1 < $high && $y2 > $low} {
                lappend spans [list $x1 $x2]
            }
        }
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x1 x2
            if {$x1 > $x} {
                foreach layer $layers {
                    odb::dbObstruction_create $block $layer $x $low $x1 $high
                }
            }
            set x [expr {max($x, $x2)}]
        }
        if {$x < [$die xMax]} {
            foreach layer $layers {
                odb::dbObstruction_create $block $layer $x $low [$die xMax] $high
            }
        }
    }

    apply_clock_layers
    set begin [clock seconds]
    detailed_route -output_drc $eco_dir/fix.drc.rpt -droute_end_iter $batch_passes -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "clock_trunk: [llength $fix] nets routed again in [expr {[clock seconds] - $begin}] s with\
$violations violations"
    write_def $eco_dir/fix.def
} else {
    close [open $eco_dir/fix.drc.rpt w]
    close [open $eco_dir/fix.def w]
}
set file [open $eco_dir/fix.txt w]
puts $file "violations $violations"
close $file
