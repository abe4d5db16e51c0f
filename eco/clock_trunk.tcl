source flow/config.tcl
source flow/scripts/rules.tcl
set_thread_count $threads
set step $::env(TRUNK_STEP)
set eco_dir $::env(TRUNK_DIR)
set start_dir $::env(TRUNK_START)

# A low wire of a trunk net passes the rule only inside the box of one of its own pins grown by 1 um.
# Each pin gets a window of window_um on M2 to M5 and the rest of those layers is obstructed, so the
# router must climb to M6 inside the window. Two nets whose windows come within separation_um of each
# other are routed in different batches, because a wire could otherwise pass from one window into the
# next, and the union of two close windows of one net still lies inside that net's own pin boxes.
set window_um 0.2
set separation_um 0.1
# A pin window that meets an M5 supply strap leaves no room for the via to M6 beside it, so such a
# pin gets a wider window, still inside the rule's micron.
set strap_window_um 0.5
set window_layers {M2 M3 M4 M5}
set trunk_layers {M6 M7}
set batch_passes 8

proc um_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc read_list {path} {
    set file [open $path]
    set names [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    return $names
}

proc pin_windows {net grow} {
    set windows {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend windows [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend windows [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    return $windows
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "clock_trunk: no net $name"
    }
    return $net
}

proc read_design {def} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_def -continue_on_errors $def
}

# batches
# The nets to route are the trunk nets that check_clock_layers names on the start database. Batches
# come from a greedy colouring of the nets whose windows lie close, and each net's guides from the
# start database go to its batch's guide file.
if {$step eq "prepare"} {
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
    exit
}

# held nets
# In a session read from the DEF, every signal net but the ones to route becomes special, its wires
# turned into special wires of the same shapes, so that the router keeps them as they are. The trunk is
# routed first among the other nets' wiring on M6 and M7 only, so that it keeps to free tracks there,
# while a via stack inside a pin's window may cross the lower wiring, which the repair then moves.
# The nets to route lose their wires.
proc hold_net {net {layers {}}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
          while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {$layers ne {} && [[$via getBottomLayer] getName] ni $layers} {
                    continue
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } elseif {$layers eq {} || [[$shape getTechLayer] getName] in $layers} {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
          }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

if {$step eq "hold"} {
    read_design $start_dir/6_final.def
    set block [ord::get_db_block]
    foreach name [read_list $eco_dir/offenders.txt] {
        set route($name) 1
    }
    foreach name [read_list $eco_dir/trunk_nets.txt] {
        set trunk($name) 1
    }
    set held 0
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[info exists route([$net getName])]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr cleared
        } else {
            if {[info exists trunk([$net getName])]} {
                hold_net $net
            } else {
                hold_net $net $trunk_layers
            }
            incr held
        }
    }
    if {$cleared != [array size route]} {
        error "clock_trunk: found $cleared of [array size route] nets to route"
    }
    puts "clock_trunk: $held nets held as special wiring, the other trunk nets whole and the signal nets on\
$trunk_layers, $cleared nets cleared"
    write_db $eco_dir/hold.odb
    exit
}

# wiring from a DEF
# A net's entry in the NETS section of a DEF that the router's database wrote is laid again into this
# database's net with the wire encoder. Only what the router writes is read: paths, extensions, vias
# and patches, on the net's own rule unless a path is tapered.
proc def_net_entries {def names} {
    set every [expr {$names eq "*"}]
    foreach name $names {
        set wanted($name) 1
    }
    set entries {}
    set file [open $def]
    set section 0
    set entry {}
    while {[gets $file line] >= 0} {
        if {!$section} {
            if {[string match "NETS *" $line]} {
                set section 1
            }
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {$entry eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
            if {!$every && ![info exists wanted($name)]} {
                set name ""
            }
            set entry " "
        }
        if {$entry ne ""} {
            if {$name ne ""} {
                append entry " " $line
            }
            if {[string match "*;" [string trimright $line]]} {
                if {$name ne ""} {
                    dict set entries $name $entry
                }
                set entry {}
            }
        }
    }
    close $file
    if {!$every && [dict size $entries] != [llength $names]} {
        error "clock_trunk: $def holds [dict size $entries] of [llength $names] nets"
    }
    return $entries
}

# paths of an entry, each as its layer, whether it is tapered, and its points, vias and patches, with
# every omitted coordinate filled in
proc wire_paths {name entry} {
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $entry]]
    set start [lsearch -exact $tokens ROUTED]
    set paths {}
    if {$start < 1 || [lindex $tokens [expr {$start - 1}]] ne "+"} {
        return $paths
    }
    set path {}
    set i [expr {$start + 1}]
    set x 0
    set y 0
    set count [llength $tokens]
    while {$i < $count} {
        set token [lindex $tokens $i]
        if {$token eq ";" || $token eq "+"} {
            break
        }
        if {$token eq "NEW" || $path eq {}} {
            if {$path ne {}} {
                lappend paths $path
            }
            if {$token eq "NEW"} {
                incr i
            }
            set path [list [lindex $tokens $i] 0]
            incr i
            if {[lindex $tokens $i] eq "TAPER"} {
                lset path 1 1
                incr i
            }
            continue
        }
        if {$token eq "("} {
            set close [lsearch -exact -start $i $tokens ")"]
            set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
            if {[llength $values] ni {2 3}} {
                error "clock_trunk: $name has a point of [llength $values] values"
            }
            lassign $values new_x new_y extension
            if {$new_x ne "*"} {
                set x $new_x
            }
            if {$new_y ne "*"} {
                set y $new_y
            }
            if {[llength $values] == 3} {
                lappend path [list point $x $y $extension]
            } else {
                lappend path [list point $x $y]
            }
            set i [expr {$close + 1}]
            continue
        }
        if {$token eq "RECT"} {
            if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
                error "clock_trunk: $name has a patch that is not a rectangle"
            }
            lappend path [list rect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]]
            incr i 7
            continue
        }
        if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $token] || $token in {MASK STYLE VIRTUAL SHAPE TAPERRULE}} {
            error "clock_trunk: $name has an unknown word $token"
        }
        lappend path [list via $token]
        incr i
    }
    if {$path ne {}} {
        lappend paths $path
    }
    return $paths
}

proc lay_wire {net entry} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set rule [$net getNonDefaultRule]
    set paths [wire_paths [$net getName] $entry]
    if {[llength $paths] == 0} {
        error "clock_trunk: [$net getName] has no routed wiring"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        set layer [$tech findLayer [lindex $path 0]]
        if {$layer eq "NULL"} {
            error "clock_trunk: [$net getName] names no layer [lindex $path 0]"
        }
        if {[lindex $path 1] || $rule eq "NULL"} {
            $encoder newPath $layer ROUTED
        } else {
            $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        }
        foreach item [lrange $path 2 end] {
            lassign $item kind a b c d
            switch $kind {
                point {
                    if {$c ne ""} {
                        $encoder addPoint $a $b $c
                    } else {
                        $encoder addPoint $a $b
                    }
                }
                rect {
                    $encoder addRect $a $b $c $d
                }
                via {
                    set via [$tech findVia $a]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia $a]
                        if {$via eq "NULL"} {
                            error "clock_trunk: [$net getName] has an unknown via $a"
                        }
                        $encoder addVia $via
                    }
                }
            }
        }
    }
    $encoder end
}

proc batch_nets {colour} {
    set names {}
    foreach line [read_list $::eco_dir/batches.txt] {
        regexp {^(\d+) (\S+)$} $line -> batch name
        if {$batch == $colour} {
            lappend names $name
        }
    }
    return $names
}

proc batch_count {} {
    set count 0
    foreach line [read_list $::eco_dir/batches.txt] {
        regexp {^(\d+) } $line -> batch
        set count [expr {max($count, $batch)}]
    }
    return $count
}

# one batch
# Earlier batches' wiring is laid from their results and held, later batches' nets are made special
# without wires so that the router leaves them, and M2 to M5 are obstructed outside this batch's windows.
if {$step eq "route"} {
    set colour $::env(TRUNK_BATCH)
    read_db $eco_dir/hold.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    for {set earlier 1} {$earlier < $colour} {incr earlier} {
        set names [batch_nets $earlier]
        dict for {name entry} [def_net_entries $eco_dir/batch_$earlier.def $names] {
            set net [find_net $name]
            lay_wire $net $entry
            hold_net $net
        }
    }
    for {set later [expr {$colour + 1}]} {$later <= [batch_count]} {incr later} {
        foreach name [batch_nets $later] {
            [find_net $name] setSpecial
        }
    }
    set names [batch_nets $colour]
    read_guides $eco_dir/guides_$colour.txt

    foreach name $names {
        set in_batch($name) 1
    }
    set windows {}
    foreach line [read_list $eco_dir/windows.txt] {
        regexp {^(\S+) (.*)$} $line -> name window
        if {[info exists in_batch($name)]} {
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
    set obstructions 0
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
                incr obstructions
            }
            set x [expr {max($x, $x2)}]
        }
        if {$x < [$die xMax]} {
            foreach layer $layers {
                odb::dbObstruction_create $block $layer $x $low [$die xMax] $high
            }
            incr obstructions
        }
    }
    puts "clock_trunk: batch $colour, [llength $names] nets, [llength $windows] windows,\
$obstructions obstructions on each of $window_layers"

    apply_clock_layers
    set begin [clock seconds]
    # Violations that stay after a few passes are with held wiring, which only the repair can move.
    detailed_route -output_drc $eco_dir/batch_$colour.drc.rpt -droute_end_iter $batch_passes -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "clock_trunk: batch $colour routed in [expr {[clock seconds] - $begin}] s with $violations violations"
    write_def $eco_dir/batch_$colour.def
    set file [open $eco_dir/batch_$colour.txt w]
    puts $file "violations $violations"
    close $file
    exit
}

# shapes of a net's wire as layer names and a box; a via counts on both its metal layers and its cut
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# repair
# A session from the start DEF with every wire in place. The rerouted trunk nets are laid from the
# batches and every trunk net is held. A signal net with a shape within its layer's spacing of a
# rerouted trunk shape loses its wires and is routed again from its guides, round the held trunk.
if {$step eq "repair"} {
    read_design $start_dir/6_final.def
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set cell [um_to_dbu 1.0]
    set trunk_shapes 0
    for {set colour 1} {$colour <= [batch_count]} {incr colour} {
        dict for {name entry} [def_net_entries $eco_dir/batch_$colour.def [batch_nets $colour]] {
            set net [find_net $name]
            lay_wire $net $entry
            foreach shape [wire_shapes $net] {
                lassign $shape layers x1 y1 x2 y2
                foreach layer $layers {
                    set spacing [[$tech findLayer $layer] getSpacing]
                    set box [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
                        [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
                    for {set i [expr {[lindex $box 0] / $cell}]} {$i <= [lindex $box 2] / $cell} {incr i} {
                        for {set j [expr {[lindex $box 1] / $cell}]} {$j <= [lindex $box 3] / $cell} {incr j} {
                            lappend grid($layer,$i,$j) $box
                        }
                    }
                    incr trunk_shapes
                }
            }
        }
    }
    set held 0
    foreach name [read_list $eco_dir/trunk_nets.txt] {
        hold_net [find_net $name]
        incr held
    }

    set colliders {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set hit 0
        foreach shape [wire_shapes $net] {
            lassign $shape layers x1 y1 x2 y2
            foreach layer $layers {
                for {set i [expr {$x1 / $cell}]} {$i <= $x2 / $cell && !$hit} {incr i} {
                    for {set j [expr {$y1 / $cell}]} {$j <= $y2 / $cell && !$hit} {incr j} {
                        if {![info exists grid($layer,$i,$j)]} {
                            continue
                        }
                        foreach box $grid($layer,$i,$j) {
                            lassign $box u1 v1 u2 v2
                            if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            odb::dbWire_destroy [$net getWire]
            lappend colliders [$net getName]
        }
    }
    set file [open $eco_dir/colliders.txt w]
    puts $file [join $colliders \n]
    close $file
    puts "clock_trunk: $held trunk nets held, $trunk_shapes rerouted trunk shapes,\
[llength $colliders] signal nets beside them to route again"

    read_guides $eco_dir/guides_all.txt
    apply_clock_layers
    set begin [clock seconds]
    detailed_route -output_drc $eco_dir/repair.drc.rpt -drc_report_iter_step 5 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "clock_trunk: repair routed in [expr {[clock seconds] - $begin}] s with $violations violations"
    write_def $eco_dir/repair.def
    set file [open $eco_dir/repair.txt w]
    puts $file "violations $violations"
    close $file
    exit
}

# the ECO database
# The start database with the rerouted nets' wiring laid from each batch's result; every cell, fill
# included, and every other wire stays as it was.
if {$step eq "apply"} {
    read_db $start_dir/6_final.odb
    set block [ord::get_db_block]
    set laid 0
    for {set colour 1} {$colour <= [batch_count]} {incr colour} {
        dict for {name entry} [def_net_entries $eco_dir/batch_$colour.def [batch_nets $colour]] {
            lay_wire [find_net $name] $entry
            incr laid
        }
    }
    puts "clock_trunk: $laid trunk nets laid from [batch_count] batches"

    # the repair's nets whose paths differ from the start's, compared as sorted lists
    set results [open $eco_dir/repair.txt]
    set violations [lindex [read $results] 1]
    close $results
    if {$violations != 0} {
        error "clock_trunk: the repair ended with $violations violations"
    }
    foreach name [read_list $eco_dir/trunk_nets.txt] {
        set trunk($name) 1
    }
    set original [def_net_entries $start_dir/6_final.def *]
    set repaired [def_net_entries $eco_dir/repair.def *]
    set rerouted {}
    dict for {name entry} $repaired {
        if {[info exists trunk($name)]} {
            continue
        }
        if {![dict exists $original $name]} {
            error "clock_trunk: the repair has a net $name that the start has not"
        }
        set before [lsort [wire_paths $name [dict get $original $name]]]
        set after [lsort [wire_paths $name $entry]]
        if {$before ne $after} {
            lay_wire [find_net $name] $entry
            lappend rerouted $name
        }
    }
    set file [open $eco_dir/rerouted.txt w]
    puts $file [join $rerouted \n]
    close $file
    puts "clock_trunk: [llength $rerouted] signal nets laid from the repair"
    write_db $eco_dir/6_final.odb
    write_def $eco_dir/6_final.def
    set physical {}
    foreach inst [$block getInsts] {
        set signal 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical [[$inst getMaster] getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $physical] $eco_dir/6_final.v
    exit
}

error "clock_trunk: unknown step $step"
