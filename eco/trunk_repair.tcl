source eco/trunk.tcl

# repair
# A session from the start DEF with every wire in place. The rerouted trunk nets are laid from the
# batches and every trunk net is held. A signal net with a shape within its layer's spacing of a
# rerouted trunk shape loses its wires and is routed again from its guides, round the held trunk.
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
