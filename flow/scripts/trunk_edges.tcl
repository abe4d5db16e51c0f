# nets with a wire end or via on a standard cell's pin of their own exactly on a multiple of tile, found
# as the round after routing finds them
proc pin_edge_nets {tile} {
    set block [ord::get_db_block]
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set points {}
        $decoder begin [$net getWire]
        set layer ""
        set last ""
        while {[set op [$decoder next]] != 12} {
            switch $op {
                0 - 1 - 2 - 3 {
                    set layer [[$decoder getLayer] getName]
                    set last ""
                }
                4 - 5 {
                    set last [lrange [$decoder getPoint] 0 1]
                    lassign $last x y
                    if {$x % $tile == 0 || $y % $tile == 0} {
                        lappend points [list $layer $x $y]
                    }
                }
                6 - 7 {
                    if {$last ne ""} {
                        lassign $last x y
                        if {$x % $tile == 0 || $y % $tile == 0} {
                            set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                            lappend points [list [[$via getBottomLayer] getName] $x $y] \
                                [list [[$via getTopLayer] getName] $x $y]
                        }
                    }
                    set layer [[$decoder getLayer] getName]
                }
            }
        }
        if {[llength $points] == 0} {
            continue
        }
        set hit 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] origin_x origin_y
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set orient [$inst getOrient]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                        continue
                    }
                    set x1 [$box xMin]
                    set y1 [$box yMin]
                    set x2 [$box xMax]
                    set y2 [$box yMax]
                    if {$orient in {MY R180}} {
                        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
                    }
                    if {$orient in {MX R180}} {
                        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
                    }
                    if {$orient ni {R0 MX MY R180}} {
                        error "clock_trunk: [$inst getName] has orientation $orient"
                    }
                    foreach point $points {
                        lassign $point name x y
                        if {$name eq [$layer getName] && $x >= $origin_x + $x1 && $x <= $origin_x + $x2
                                && $y >= $origin_y + $y1 && $y <= $origin_y + $y2} {
                            set hit 1
                        }
                    }
                }
            }
        }
        if {$hit} {
            lappend nets $net
        }
    }
    return $nets
}
