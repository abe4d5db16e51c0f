source flow/config.tcl
source flow/scripts/rules.tcl

read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M5 straps are centred on the second free M7 track after each reserved one, so the free
# tracks on either side of the centre carry the M5 to M8 stacks. 5.12 um keeps every strap on
# that pattern and is the widest such pitch at which a 6.08 um lane bank is still crossed by a
# strap of each net.
set m7_step [lindex [[$block findTrackGrid [$tech findLayer M7]] getGridPatternX 0] 2]
set reserved_pitch [expr {$reserved_track_period * $m7_step}]
set m5_centre [expr {[lindex [reserved_track_positions M7] 0] + 2 * $m7_step}]
set core_x [[$block getCoreArea] xMin]
set m5_offset [expr {double(($m5_centre - $core_x) % $reserved_pitch) / $dbu}]
set m5_width 0.216
set m5_pitch [expr {16 * double($reserved_pitch) / $dbu}]
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8

# grid
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
    -spacing [expr {$m5_pitch / 2 - $m5_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_width / 2}] \
    -spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_width / 2}] \
    -spacing [expr {$m9_pitch / 2 - $m9_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the default V8 arrays break the kit's GDS wire rules; cuts at 0.114 um pass
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: their M4 supply pins run east-west, so the M5 straps cross and take them
# pdngen silently builds no via where a 0.216 um strap meets a pin through the kit's wide
# power via rule, so that rule is left out and the crossings get single cuts
define_pdn_grid -name macros -macro -cells $macros -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5} -dont_use_vias M5_M4widePWR0p864

# pdngen would trim each M8 strap at its last M9 crossing and leave the M5 straps along the
# east edges of both arms without stacks, so the M8 straps are kept to the core edges
pdngen -skip_trim

# M5 to M8 stacks
# pdngen's stacks would put via arrays and wide pads on reserved M6 and M7 tracks. Each
# crossing instead gets single-cut stacks of the kit's VIA56, VIA67 and VIA78 on the second
# and fourth M6 track after each reserved one, alternating between the two free M7 tracks in
# the M5 strap, so that cuts stand two tracks apart and the third and fifth M6 tracks run
# through under the M8 strap for signals
set stack_tracks {1 3}

proc strap_boxes {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name
                    && [$box getWireShapeType] eq "STRIPE"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort -unique $boxes]
}

# tracks of a layer within [low, high] with room for a cut's enclosure; residues picks tracks
# by their place after the last reserved one, and by default takes every free track
proc free_tracks {layer_name low high enclosure {residues {}}} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set first [expr {max(0, int(ceil(double($low + $enclosure - $origin) / $step)))}]
    set last [expr {min($count - 1, int(floor(double($high - $enclosure - $origin) / $step)))}]
    set free {}
    for {set i $first} {$i <= $last} {incr i} {
        set residue [expr {$i % $::reserved_track_period}]
        if {$residue != 0 && ($residues eq "" || $residue in $residues)} {
            lappend free [list $i [expr {$origin + $i * $step}]]
        }
    }
    return $free
}

proc add_stacks {net_name} {
    set net [$::block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set via56 [$::tech findVia VIA56]
    set via67 [$::tech findVia VIA67]
    set via78 [$::tech findVia VIA78]
    set m6 [$::tech findLayer M6]
    set m7 [$::tech findLayer M7]
    set pad [expr {round(0.036 * $::dbu)}]
    set half6 [expr {[$m6 getWidth] / 2}]
    set half7 [expr {[$m7 getWidth] / 2}]
    set m5_enclosure [expr {round(0.012 * $::dbu)}]
    set m8_enclosure [expr {round(0.020 * $::dbu)}]
    foreach box [$via78 getBoxes] {
        if {[[$box getTechLayer] getName] eq "M8"} {
            set m8_pad [expr {max(-[$box xMin], [$box xMax])}]
        }
    }
    set stacks 0
    set crossings 0
    foreach m5 [strap_boxes $net M5] {
        lassign $m5 x1 y1 x2 y2
        set columns [free_tracks M7 $x1 $x2 $m5_enclosure]
        if {[llength $columns] < 2} {
            continue
        }
        set column_a [lindex $columns 0 1]
        set column_b [lindex $columns end 1]
        if {$column_b - $column_a < 2 * $::m7_step} {
            error "pdn: M5 strap at $x1 holds no two free M7 tracks a track apart"
        }
        foreach m8 [strap_boxes $net M8] {
            lassign $m8 u1 v1 u2 v2
            if {$u2 < $x1 || $u1 > $x2 || $y2 < $v1 || $y1 > $v2} {
                continue
            }
            incr crossings
            set rows [free_tracks M6 [expr {max($v1, $y1)}] [expr {min($v2, $y2)}] $m8_enclosure \
                $::stack_tracks]
            foreach row $rows {
                lassign $row index y
                set x [expr {$index % $::reserved_track_period == [lindex $::stack_tracks 0] ? \
                    $column_a : $column_b}]
                # a stack past the end of the M8 strap would leave its M8 pad below the minimum area
                if {[info exists placed($x,$y)] || $x - $m8_pad < $u1 || $x + $m8_pad > $u2} {
                    continue
                }
                set placed($x,$y) 1
                odb::dbSBox_create $swire $via56 $x $y STRIPE
                odb::dbSBox_create $swire $via67 $x $y STRIPE
                odb::dbSBox_create $swire $via78 $x $y STRIPE
                odb::dbSBox_create $swire $m6 [expr {$x - $pad}] [expr {$y - $half6}] \
                    [expr {$x + $pad}] [expr {$y + $half6}] STRIPE
                odb::dbSBox_create $swire $m7 [expr {$x - $half7}] [expr {$y - $pad}] \
                    [expr {$x + $half7}] [expr {$y + $pad}] STRIPE
                incr stacks
            }
        }
    }
    puts "pdn: $net_name $stacks single-cut M5 to M8 stacks on $crossings crossings"
    if {$stacks == 0} {
        error "pdn: no M5 to M8 stack on $net_name"
    }
}

add_stacks VDD
add_stacks VSS

# no supply shape may stand on a reserved track
set blocked [reserved_track_supply_shapes]
if {$blocked > 0} {
    error "pdn: $blocked supply shapes on reserved M6 or M7 tracks"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}

puts [format "pdn: M5 %.3f um straps at %.3f um pitch, M8 and M9 %.3f um straps at %.3f um pitch" \
    $m5_width $m5_pitch $m8_width $m8_pitch]

write_db $build_dir/3_pdn.odb
