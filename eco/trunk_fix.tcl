source eco/trunk.tcl

# crossings at the supply straps
# Where a batch's trunk wire still drops below M6 away from its pins, it is crossing an M5 strap under an
# M8 strap, and held signal wiring takes the few M6 tracks that the strap's stacks and the reserved tracks
# leave there. Those nets are routed once more, in rounds of their own (trunk_fix_route.tcl), with every
# held signal net that has M6 or M7 wiring within fix_reach_um of such a wire left out, for the repair to
# route again. A reach of 4 um left the same wire below M6 as 2 um.
set fix_reach_um 2.0
read_db $eco_dir/hold.odb
set block [ord::get_db_block]
set fix {}
set boxes {}
for {set colour 1} {$colour <= [batch_count]} {incr colour} {
    dict for {name entry} [def_net_entries $eco_dir/batch_$colour.def [batch_nets $colour]] {
        set net [find_net $name]
        lay_wire $net $entry
        set low [low_shapes $net]
        if {[llength $low] > 0} {
            lappend boxes {*}$low
            lappend fix $name
        }
    }
}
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

# rounds
# Every window of a round's nets is open on M2 to M5 to every net of that round, so a net whose pins'
# box, grown by round_reach_um, meets another's window goes to another round. Routed together, two such
# nets had dropped to M5 inside each other's windows at a strap.
set round_reach_um 2.0
set grow [um_to_dbu $round_reach_um]
foreach name $fix {
    set windows($name) {}
    set in_fix($name) 1
}
foreach line [read_list $eco_dir/windows.txt] {
    regexp {^(\S+) (.*)$} $line -> name window
    if {[info exists in_fix($name)]} {
        lappend windows($name) $window
    }
}
foreach name $fix {
    set pins [pin_windows [find_net $name] 0]
    set x1 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
    set span($name) [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
}
proc meets {box windows} {
    lassign $box x1 y1 x2 y2
    foreach window $windows {
        lassign $window u1 v1 u2 v2
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
            return 1
        }
    }
    return 0
}
set rounds 0
foreach name $fix {
    set used {}
    foreach other $fix {
        if {[info exists round($other)]
                && ([meets $span($name) $windows($other)] || [meets $span($other) $windows($name)])} {
            lappend used $round($other)
        }
    }
    set number 1
    while {$number in $used} {
        incr number
    }
    set round($name) $number
    set rounds [expr {max($rounds, $number)}]
}
set file [open $eco_dir/fix_nets.txt w]
foreach name $fix {
    puts $file "$round($name) $name"
}
close $file

# each round's guides
set input [open $eco_dir/guides_all.txt]
set guides [read $input]
close $input
for {set number 1} {$number <= $rounds} {incr number} {
    set output [open $eco_dir/guides_fix_$number.txt w]
    set copy 0
    foreach line [split $guides \n] {
        if {!$copy && [info exists round($line)] && $round($line) == $number} {
            set copy 1
        }
        if {$copy} {
            puts $output $line
            if {$line eq ")"} {
                set copy 0
            }
        }
    }
    close $output
}
puts "clock_trunk: the fix routes them in $rounds rounds"
