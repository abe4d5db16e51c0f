source flow/config.tcl
source flow/scripts/rules.tcl
set_thread_count $threads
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

# held nets
# In a session read from the DEF, every signal net but the ones to route becomes special, its wires
# turned into special wires of the same shapes, so that the router keeps them as they are and routes
# round them. Where a pin's window leaves no room, the trunk is laid across the held wiring, and the
# repair then moves the nets that it meets. The nets to route lose their wires.
proc hold_net {net} {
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
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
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

# M2 to M5 closed outside the windows, in bands across the die; gives the count of obstructions a layer
proc obstruct_outside {windows} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set bands [list [$die yMin] [$die yMax]]
    foreach window $windows {
        lappend bands [lindex $window 1] [lindex $window 3]
    }
    set bands [lsort -integer -unique $bands]
    set layers [lmap name $::window_layers {$tech findLayer $name}]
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
    return $obstructions
}

# a trunk net's wires below M6 outside its pin stubs, as boxes, by the rule's 1 um stub
proc low_shapes {net} {
    set tech [ord::get_db_tech]
    set bottom_level [[$tech findLayer [lindex $::clock_layers 0]] getRoutingLevel]
    set stubs [pin_windows $net [um_to_dbu 1.0]]
    set boxes {}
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
        }
    }
    return $boxes
}

# the guides of the named nets, copied from the start database's guides
proc write_guides {names path} {
    foreach name $names {
        set wanted($name) 1
    }
    set input [open $::eco_dir/guides_all.txt]
    set output [open $path w]
    set copy 0
    while {[gets $input line] >= 0} {
        if {!$copy && [info exists wanted($line)]} {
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
}
