set buffer_masters {}
proc buffer_master {master} {
    set name [$master getName]
    if {![dict exists $::buffer_masters $name]} {
        set cells [get_lib_cells -quiet */$name]
        dict set ::buffer_masters $name [expr {![$master isBlock] && [llength $cells] > 0
            && [get_property [lindex $cells 0] is_buffer]}]
    }
    return [dict get $::buffer_masters $name]
}

# the net that a chain's scan input reaches through buffers, and the SI pin on it
proc chain_head {bterm} {
    set frontier [list [$bterm getNet]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list $net $iterm]
                }
                if {[buffer_master [$inst getMaster]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    error "scan: [$bterm getName] reaches no SI pin"
}

# the pin or port that takes a chain's last QN net, found from the scan output back through buffers
# The walk stops at a net with loads besides the connector. Placement's repairs can put the chain's
# last QN, the scan output and logic behind one buffer, and moving that buffer's input to the new last
# flop rewired the logic in route-5 (sign-off's equivalence check on u_seq's age matrix).
proc chain_tail {bterm} {
    set connector $bterm
    set net [$bterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan: [$bterm getName] has no driver"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::scan_flop_cell} {
            return [list $connector $net]
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            return [list $connector $net]
        }
        if {![buffer_master [$inst getMaster]]} {
            error "scan: [$bterm getName] is driven by [$inst getName], neither a buffer nor a scan flop"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set connector $iterm
                set net [$iterm getNet]
            }
        }
    }
}

# Chains by leaf net after the clock tree: the flops of one leaf net follow each other, so that
# most shift paths start and end on one clock net and need no hold buffer. The leaf groups are cut
# into strips of equal flop count from west to east and visited in a U within each strip, as the
# chains stitched after global placement were, so each strip keeps its scan port pair.
proc restitch_scan_chains {chain_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set band [expr {15 * $dbu}]

    set followers [synchroniser_followers]
    set seconds [dict values $followers]
    set groups {}
    set total 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::scan_flop_cell || $inst in $seconds} {
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL"} {
            error "scan: [$inst getName] has no clock"
        }
        dict lappend groups [$leaf getName] [list $inst {*}[inst_centre $inst]]
        incr total [expr {[dict exists $followers $inst] ? 2 : 1}]
    }

    # group centres, west to east
    set centres {}
    dict for {leaf flops} $groups {
        set x 0.0
        set y 0.0
        foreach flop $flops {
            set x [expr {$x + [lindex $flop 1]}]
            set y [expr {$y + [lindex $flop 2]}]
        }
        set count [llength $flops]
        lappend centres [list $leaf [expr {int($x / $count)}] [expr {int($y / $count)}]]
    }
    set centres [lsort -integer -index 1 $centres]

    # strips of equal length; a group that crosses a strip edge is cut by x
    set strips {}
    set strip {}
    set length 0
    set index 1
    foreach centre $centres {
        lassign $centre leaf x y
        set flops [lsort -integer -index 1 [dict get $groups $leaf]]
        set part {}
        foreach flop $flops {
            lappend part $flop
            incr length [expr {[dict exists $followers [lindex $flop 0]] ? 2 : 1}]
            if {$index < $::scan_chain_count && $length >= $index * $total / $::scan_chain_count} {
                lappend strip [list $leaf $x $y $part]
                lappend strips $strip
                set strip {}
                set part {}
                incr index
            }
        }
        if {[llength $part] > 0} {
            lappend strip [list $leaf $x $y $part]
        }
    }
    lappend strips $strip
    if {[llength $strips] != $::scan_chain_count} {
        error "scan: [llength $strips] strips for $::scan_chain_count chains"
    }

    # scan port pairs by place along the south edge, with the nets that reach them now
    set ports {}
    for {set i 0} {$i < $::scan_chain_count} {incr i} {
        set scan_in [$block findBTerm "scan_in\[$i\]"]
        set scan_out [$block findBTerm "scan_out\[$i\]"]
        set x [expr {([lindex [bterm_centre $scan_in] 0] + [lindex [bterm_centre $scan_out] 0]) / 2}]
        lappend ports [list $i $x [lindex [chain_head $scan_in] 0] [lindex [chain_tail $scan_out] 0]]
    }
    set ports [lsort -integer -index 1 $ports]

    set chains {}
    foreach port $ports strip $strips {
        set order {}
        foreach leaf [strip_order [lmap part $strip {lrange $part 0 2}] $band] {
            foreach part $strip {
                if {[lindex $part 0] ne $leaf} {
                    continue
                }
                foreach inst [strip_order [lindex $part 3] $row_height] {
                    lappend order $inst
                    if {[dict exists $followers $inst]} {
                        lappend order [dict get $followers $inst]
                    }
                }
            }
        }
        lappend chains [list {*}$port $order]
    }

    set lengths [lmap chain $chains {llength [lindex $chain 4]}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > 0.05 * $longest} {
        error "scan: chain lengths $lengths differ by more than 5%"
    }
    if {[::tcl::mathop::+ 0 {*}$lengths] != $total} {
        error "scan: [::tcl::mathop::+ 0 {*}$lengths] flops on the chains, $total expected"
    }

    # every SI leaves its old net first, so that no buffer keeps a stale shift path
    foreach chain $chains {
        foreach inst [lindex $chain 4] {
            [$inst findITerm SI] disconnect
        }
    }
    set hops 0
    set leaf_changes 0
    foreach chain $chains {
        lassign $chain index x head_net tail_connector order
        set net $head_net
        set previous ""
        foreach inst $order {
            [$inst findITerm SI] connect $net
            if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
                incr leaf_changes
            }
            incr hops
            set previous $inst
            set net [[$inst findITerm QN] getNet]
        }
        set old_net [$tail_connector getNet]
        $tail_connector disconnect
        $tail_connector connect $net
        # a net that keeps its logic loads but has lost its port must not keep the port's name
        if {[llength [$old_net getBTerms]] == 0 && [$block findBTerm [$old_net getName]] ne "NULL"} {
            $old_net rename [regsub -all {[^A-Za-z0-9_]} [$old_net getName] _]logic
        }
    }

    # buffers that drove only shift paths are left without loads
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![buffer_master [$inst getMaster]]} {
                continue
            }
            set output [signal_iterm $inst output]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }

    write_chains $chain_file [lmap chain $chains {list [lindex $chain 0] [lindex $chain 4]}]
    puts "scan: restitched $::scan_chain_count chains of $shortest to $longest flops by leaf net,\
$leaf_changes of $hops shift hops change leaf net, $removed unloaded buffers removed, order in $chain_file"
}
