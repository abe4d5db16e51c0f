# The trunk stages share the clock trunk ECO's procedures and its file names, in a folder of their own
# (TRUNK_DIR) beside the flow's build folder (TRUNK_START).
source eco/trunk.tcl

# DEF copies
# Read without -continue_on_errors, so that a reader error stops the stage, and checked for the trunk
# rule on every trunk net, which the reader drops from a net when it rejects the rule.
proc read_block_def {def} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_def $def
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} {
        error "clock_trunk: $def has no rule clock_trunk"
    }
    set ruled 0
    foreach name [read_list $::eco_dir/trunk_nets.txt] {
        set net_rule [[find_net $name] getNonDefaultRule]
        if {$net_rule eq "NULL" || [$net_rule getName] ne "clock_trunk"} {
            error "clock_trunk: $name lost the rule clock_trunk in $def"
        }
        incr ruled
    }
    set layers 0
    set rules 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] >= 1} {
            incr layers
            if {[$rule getLayerRule $layer] ne "NULL"} {
                incr rules
            }
        }
    }
    if {$rules != $layers} {
        error "clock_trunk: the rule clock_trunk in $def has $rules of $layers routing layers"
    }
    puts "clock_trunk: $def read, rule clock_trunk on $rules routing layers and on $ruled trunk nets"
}

# M2 to M5 closed outside the windows
# As obstruct_outside, but a gap that the next band repeats grows into it instead of starting a new
# obstruction; the whole trunk gave 155,947 obstructions a layer in bands and 9,462 merged. Gives the
# count of obstructions a layer.
proc close_outside {windows} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set bands [list [$die yMin] [$die yMax]]
    foreach window $windows {
        lappend bands [lindex $window 1] [lindex $window 3]
    }
    set bands [lsort -integer -unique $bands]
    set layers [lmap name $::window_layers {$tech findLayer $name}]
    set open {}
    set shapes {}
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
        set gaps {}
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x1 x2
            if {$x1 > $x} {
                lappend gaps "$x $x1"
            }
            set x [expr {max($x, $x2)}]
        }
        if {$x < [$die xMax]} {
            lappend gaps "$x [$die xMax]"
        }
        set next {}
        foreach gap $gaps {
            if {[dict exists $open $gap]} {
                dict set next $gap [dict get $open $gap]
            } else {
                dict set next $gap $low
            }
        }
        dict for {gap start} $open {
            if {![dict exists $next $gap]} {
                lappend shapes [list {*}$gap $start $low]
            }
        }
        set open $next
    }
    set top [lindex $bands end]
    dict for {gap start} $open {
        lappend shapes [list {*}$gap $start $top]
    }
    foreach shape $shapes {
        lassign $shape x1 x2 y1 y2
        foreach layer $layers {
            odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        }
    }
    return [llength $shapes]
}

# trunk nets with wire below M6 outside their pin stubs, each with its count of such shapes
proc low_trunk_of {names} {
    set low {}
    foreach name $names {
        set shapes [llength [low_shapes [find_net $name]]]
        if {$shapes > 0} {
            dict set low $name $shapes
        }
    }
    return $low
}

proc low_trunk {} {
    return [low_trunk_of [read_list $::eco_dir/trunk_nets.txt]]
}
