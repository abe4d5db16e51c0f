source flow/scripts/trunk.tcl

# trunk nets
# Every net that the global route stage gave the trunk rule is routed alone first, kept or not, since
# the detailed router of the plain flow laid 525.4 um of trunk wire below M6 on 245 of them.
read_db $start_dir/5_1_grt.odb
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
    error "clock_trunk: 5_1_grt.odb has no rule clock_trunk"
}
set names {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
        lappend names [$net getName]
    }
}
if {[llength $names] == 0} {
    error "clock_trunk: no net takes the rule clock_trunk"
}
set file [open $eco_dir/trunk_nets.txt w]
puts $file [join $names \n]
close $file

# M5 supply straps, by a grid of 5 um
set cell [um_to_dbu 5.0]
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} {
                continue
            }
            set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            for {set i [expr {[$box xMin] / $cell}]} {$i <= [$box xMax] / $cell} {incr i} {
                for {set j [expr {[$box yMin] / $cell}]} {$j <= [$box yMax] / $cell} {incr j} {
                    dict lappend straps "$i,$j" $strap
                }
            }
        }
    }
}
if {[dict size $straps] == 0} {
    error "clock_trunk: no M5 supply strap found"
}

proc near_strap {x1 y1 x2 y2} {
    set cell $::cell
    for {set i [expr {$x1 / $cell}]} {$i <= $x2 / $cell} {incr i} {
        for {set j [expr {$y1 / $cell}]} {$j <= $y2 / $cell} {incr j} {
            if {![dict exists $::straps "$i,$j"]} {
                continue
            }
            foreach strap [dict get $::straps "$i,$j"] {
                lassign $strap u1 v1 u2 v2
                if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}

# windows
# written out for the batches, and grown by half the separation for the colouring
set narrow [um_to_dbu $window_um]
set wide [um_to_dbu $strap_window_um]
set half [um_to_dbu [expr {$separation_um / 2.0}]]
set file [open $eco_dir/windows.txt w]
set window_count 0
set wide_windows 0
foreach name $names {
    set windows($name) {}
    foreach pin [pin_windows [find_net $name] 0] {
        lassign $pin x1 y1 x2 y2
        set grow $narrow
        if {[near_strap [expr {$x1 - $narrow}] [expr {$y1 - $narrow}] [expr {$x2 + $narrow}] [expr {$y2 + $narrow}]]} {
            set grow $wide
            incr wide_windows
        }
        set window [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
        puts $file "$name $window"
        incr window_count
        lassign $window x1 y1 x2 y2
        lappend windows($name) [list [expr {$x1 - $half}] [expr {$y1 - $half}] \
            [expr {$x2 + $half}] [expr {$y2 + $half}]]
    }
}
close $file
puts "clock_trunk: [llength $names] trunk nets, $window_count pin windows, $wide_windows of them meet an M5 strap\
and are widened to $strap_window_um um"

# batches
# a greedy colouring of the nets whose windows lie close
proc close_windows {first second} {
    foreach a $first {
        lassign $a ax1 ay1 ax2 ay2
        foreach b $second {
            lassign $b bx1 by1 bx2 by2
            if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
                return 1
            }
        }
    }
    return 0
}

set grid {}
foreach name $names {
    set neighbours($name) {}
    foreach window $windows($name) {
        lassign $window x1 y1 x2 y2
        for {set i [expr {$x1 / $cell}]} {$i <= $x2 / $cell} {incr i} {
            for {set j [expr {$y1 / $cell}]} {$j <= $y2 / $cell} {incr j} {
                dict lappend grid "$i,$j" $name
            }
        }
    }
}
dict for {key members} $grid {
    set members [lsort -unique $members]
    foreach a $members {
        foreach b $members {
            if {$a ne $b && $b ni $neighbours($a) && [close_windows $windows($a) $windows($b)]} {
                lappend neighbours($a) $b
            }
        }
    }
}

set order [lsort -command {apply {{a b} {
    expr {[llength $::neighbours($b)] - [llength $::neighbours($a)]}
}}} $names]
set batches 0
foreach name $order {
    set used {}
    foreach other $neighbours($name) {
        if {[info exists batch($other)]} {
            lappend used $batch($other)
        }
    }
    set colour 1
    while {$colour in $used} {
        incr colour
    }
    set batch($name) $colour
    set batches [expr {max($batches, $colour)}]
}
set file [open $eco_dir/batches.txt w]
foreach name $names {
    puts $file "$batch($name) $name"
}
close $file

# guides
# each batch's from the global route, and every signal net's for the sessions after the batches
proc write_net_guides {file net} {
    puts $file [$net getName]
    puts $file "("
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $file ")"
}
for {set colour 1} {$colour <= $batches} {incr colour} {
    set file [open $eco_dir/guides_$colour.txt w]
    set count 0
    set pins 0
    foreach name $names {
        if {$batch($name) == $colour} {
            write_net_guides $file [find_net $name]
            incr count
            incr pins [llength $windows($name)]
        }
    }
    close $file
    puts "clock_trunk: batch $colour has $count nets with $pins pin windows"
}
puts "clock_trunk: [llength $names] nets in $batches batches"
set file [open $eco_dir/guides_all.txt w]
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        write_net_guides $file $net
        incr guided
    }
}
close $file
puts "clock_trunk: guides of $guided nets written"

# the DEF copy that the routing sessions read
write_def $eco_dir/5_1_grt.def
