source flow/config.tcl
source flow/scripts/rules.tcl
set_thread_count $threads
set step $::env(VIEWS_STEP)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics
# the kit has one extraction rule set, so one SPEF serves every corner
if {$step eq "parasitics"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/$design.spef
    file delete $design.totCap

    set signal_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            incr signal_nets
        }
    }
    set spef_nets 0
    set channel [open $view_dir/$design.spef]
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            incr spef_nets
        }
    }
    close $channel
    puts "views: SPEF holds $spef_nets of $signal_nets signal nets"
    exit
}

# timing model, one corner a session
# With several corners loaded, the fast model gets the slow clock-to-output. The driving cell is taken
# out of a copy of the constraints, because write_timing_model counts the clock port's driver into
# every arc; the tool itself sets port delays, loads and derates aside.
if {$step eq "timing"} {
    set corner $::env(VIEWS_CORNER)
    foreach lib $libs($corner) {
        read_liberty $lib
    }
    read_spef $view_dir/$design.spef

    set sdc_dir $build_dir/timing_model/$corner
    file mkdir $sdc_dir
    set removed 0
    foreach sdc [glob constraints/*.sdc] {
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        incr removed [regsub -all -line {^set_driving_cell [^\\]*$} $text {} text]
        set channel [open $sdc_dir/[file tail $sdc] w]
        puts -nonewline $channel $text
        close $channel
    }
    if {$removed != 1} {
        error "views: expected one set_driving_cell line in constraints/, removed $removed"
    }
    set ::clock_tree_built 1
    read_sdc $sdc_dir/vdp_func.sdc
    write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
    exit
}

# constraints as handed over, resolved on this database
if {$step eq "constraints"} {
    set mode $::env(VIEWS_MODE)
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $libs($corner) {
            read_liberty -corner $corner $lib
        }
        read_spef -corner $corner $view_dir/$design.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/vdp_$mode.sdc
    write_sdc -no_timestamp -digits 3 $view_dir/[expr {$mode eq "func" ? "$design.sdc" : "${design}_$mode.sdc"}]
    exit
}

if {$step ne "abstract"} {
    error "views: unknown step $step"
}

# the L: south arm and west arm, with the notch at the northeast corner
set die [$block getDieArea]
set points {}
set polygon [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon size]} {incr i} {
    set point [$polygon get $i]
    lappend points [list [$point getX] [$point getY]]
}
set points [lsort -unique $points]
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach point $points {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax]} {
        set notch_x $x
    }
    if {$y > [$die yMin] && $y < [$die yMax]} {
        set notch_y $y
    }
}
set expected [lsort [list \
    [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] [list [$die xMax] $notch_y] \
    [list $notch_x $notch_y] [list $notch_x [$die yMax]] [list [$die xMin] [$die yMax]]]]
if {$points ne $expected} {
    error "views: the outline $points is not an L with its notch at the northeast corner"
}
set arms [list \
    [list [$die xMin] [$die yMin] [$die xMax] $notch_y] \
    [list [$die xMin] $notch_y $notch_x [$die yMax]]]
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]

# abstract
set lef_file $view_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The abstract covers the whole box on every layer it names, which hides the L and closes the reserved
# M6 and M7 tracks that the core routes over the block. Its obstructions are rewritten as the two arms,
# open on every reserved track out to the wires of the tracks beside it, and the notch, obstructed on
# every layer because the kit has no overlap layer to give the outline its shape.
proc um_rect {rect} {
    return [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {double($value) / $::dbu}}]]
}

proc open_bands {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [lsort -integer -unique [$grid getGridY]]
    } else {
        set tracks [lsort -integer -unique [$grid getGridX]]
    }
    set half [expr {[$layer getWidth] / 2}]
    set bands {}
    foreach reserved [reserved_track_positions $layer_name] {
        set index [lsearch -exact -integer -sorted $tracks $reserved]
        set low [expr {$index > 0 ? [lindex $tracks [expr {$index - 1}]] + $half : -1e12}]
        set high [expr {$index + 1 < [llength $tracks] ? [lindex $tracks [expr {$index + 1}]] - $half : 1e12}]
        lappend bands [list $low $high]
    }
    return $bands
}

proc arm_rects {layer_name} {
    set rects $::arms
    if {$layer_name ni $::reserved_track_layers} {
        return $rects
    }
    set vertical [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] ne "HORIZONTAL"}]
    foreach band [open_bands $layer_name] {
        lassign $band low high
        set kept {}
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            set start [expr {$vertical ? $x1 : $y1}]
            set end [expr {$vertical ? $x2 : $y2}]
            if {$high <= $start || $low >= $end} {
                lappend kept $rect
                continue
            }
            if {$low > $start} {
                lappend kept [expr {$vertical ? [list $x1 $y1 $low $y2] : [list $x1 $y1 $x2 $low]}]
            }
            if {$high < $end} {
                lappend kept [expr {$vertical ? [list $high $y1 $x2 $y2] : [list $x1 $high $x2 $y2]}]
            }
        }
        set rects $kept
    }
    return $rects
}

set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end [lsearch -exact -start [expr {max($obs_start, 0)}] $lines "  END"]
if {$obs_start < 0 || $obs_end < 0} {
    error "views: $lef_file has no obstruction section"
}
set full_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set obs_lines {}
foreach {layer_line rect_line} [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]] {
    if {![regexp {^\s+LAYER (\S+) ;$} $layer_line -> layer_name]
            || ![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $rect_line -> x1 y1 x2 y2]
            || [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value)}}] ne $full_box} {
        error "views: unexpected obstruction in $lef_file: $layer_line $rect_line"
    }
    lappend obs_lines $layer_line
    foreach rect [arm_rects $layer_name] {
        lappend obs_lines [um_rect $rect]
    }
    lappend obs_lines [um_rect $notch]
}
set lines [concat [lrange $lines 0 $obs_start] $obs_lines [lrange $lines $obs_end end]]
set channel [open $lef_file w]
puts -nonewline $channel [join $lines \n]
close $channel

# read back: every routing layer must carry an obstruction that holds the whole notch
proc notch_free_layers {lef_file notch} {
    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    set covered {}
    set layer_name ""
    set in_obs 0
    lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
    foreach line [split $text \n] {
        if {$line eq "  OBS"} {
            set in_obs 1
        }
        if {!$in_obs || [regexp {^\s+LAYER (\S+) ;} $line -> layer_name]} {
            continue
        }
        if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]
                && $x1 <= $notch_x1 && $y1 <= $notch_y1 && $x2 >= $notch_x2 && $y2 >= $notch_y2} {
            dict set covered $layer_name 1
        }
    }
    set free {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && ![dict exists $covered [$layer getName]]} {
            lappend free [$layer getName]
        }
    }
    return $free
}
set free [notch_free_layers $lef_file [lmap value $notch {expr {double($value) / $dbu}}]]
if {[llength $free]} {
    error "views: $lef_file leaves the notch free on [join $free {, }]"
}

set pin_layers {}
set in_pin 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        set in_pin 1
    } elseif {$in_pin && [regexp {^      LAYER (\S+) ;} $line -> layer_name]} {
        dict lappend pin_layers $layer_name $pin
        set in_pin 0
    }
}
puts [format "views: abstract %.3f x %.3f um, notch %s um obstructed on every routing layer" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [lmap value $notch {expr {double($value) / $dbu}}]]
puts "views: pins [join [lmap {layer names} $pin_layers {string cat "$layer [llength $names]"}] {, }]"
foreach layer_name $reserved_track_layers {
    puts "views: $layer_name open on [llength [open_bands $layer_name]] reserved tracks"
}

# pin order of the west and east edges, south to north
set edges {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } else {
                continue
            }
            dict lappend edges $edge [list [$bterm getName] [[$box getTechLayer] getName] \
                [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
        }
    }
}
foreach edge {west east} {
    set channel [open $view_dir/${design}_pin_order_$edge.txt w]
    foreach entry [lsort -real -index 2 [dict get $edges $edge]] {
        puts $channel [format "%-24s %s %9.3f" {*}$entry]
    }
    close $channel
    puts "views: $edge edge [llength [dict get $edges $edge]] pins"
}
