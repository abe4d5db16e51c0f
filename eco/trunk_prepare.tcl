source eco/trunk.tcl

# batches
# The nets to route are the trunk nets that check_clock_layers names on the start database. Batches
# come from a greedy colouring of the nets whose windows lie close, and each net's guides from the
# start database go to its batch's guide file.
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set names [read_list $eco_dir/offenders.txt]
if {[llength $names] == 0} {
    error "clock_trunk: no net to route in $eco_dir/offenders.txt"
}
# M5 supply straps
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {[llength $straps] == 0} {
    error "clock_trunk: no M5 supply strap found"
}

# windows, written out for the batches, and grown by half the separation for the colouring
set narrow [um_to_dbu $window_um]
set wide [um_to_dbu $strap_window_um]
set half [um_to_dbu [expr {$separation_um / 2.0}]]
set file [open $eco_dir/windows.txt w]
set wide_windows 0
foreach name $names {
    set windows($name) {}
    foreach pin [pin_windows [find_net $name] 0] {
        lassign $pin x1 y1 x2 y2
        set grow $narrow
        foreach strap $straps {
            lassign $strap u1 v1 u2 v2
            if {$x1 - $narrow < $u2 && $u1 < $x2 + $narrow && $y1 - $narrow < $v2 && $v1 < $y2 + $narrow} {
                set grow $wide
                incr wide_windows
                break
            }
        }
        set window [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
        puts $file "$name $window"
        lassign $window x1 y1 x2 y2
        lappend windows($name) [list [expr {$x1 - $half}] [expr {$y1 - $half}] \
            [expr {$x2 + $half}] [expr {$y2 + $half}]]
    }
}
close $file
puts "clock_trunk: $wide_windows pin windows meet an M5 strap and are widened to $strap_window_um um"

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

# neighbours by a coarse grid of 5 um
set cell [um_to_dbu 5.0]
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
for {set colour 1} {$colour <= $batches} {incr colour} {
    set file [open $eco_dir/guides_$colour.txt w]
    set count 0
    foreach name $names {
        if {$batch($name) != $colour} {
            continue
        }
        incr count
        set net [find_net $name]
        puts $file $name
        puts $file "("
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        puts $file ")"
    }
    close $file
    puts "clock_trunk: batch $colour has $count nets"
}
puts "clock_trunk: [llength $names] nets in $batches batches"

# every signal net's guides, and the trunk nets that the repair holds
set file [open $eco_dir/guides_all.txt w]
set trunks [open $eco_dir/trunk_nets.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        puts $trunks [$net getName]
    }
    puts $file [$net getName]
    puts $file "("
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $file ")"
}
close $file
close $trunks
