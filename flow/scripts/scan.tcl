set scan_chain_count 8

# synchroniser flops by instance path, from the list that synthesis writes
proc synchroniser_flops {} {
    set file [open $::build_dir/1_synth_syncs.txt]
    set syncs [split [string trim [read $file]] \n]
    close $file
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential]} {
            set name [string map {\\ ""} [$inst getName]]
            foreach sync $syncs {
                lassign $sync type path
                if {[string first $path. $name] == 0} {
                    dict lappend found $path [list $type $inst]
                }
            }
        }
    }
    return $found
}

# every DFFHQN becomes an SDFH on the same nets and name, with SE on scan_en; the reset
# synchronisers keep their plain flops because they are not on the chains
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $::scan_flop_cell]
    set scan_en [[$block findBTerm scan_en] getNet]
    set reset_sync_flops {}
    dict for {path flops} [synchroniser_flops] {
        foreach flop $flops {
            lassign $flop type inst
            if {$type eq "vdp_reset_sync"} {
                lappend reset_sync_flops [$inst getName]
            }
        }
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {![$master isSequential] || [$master isBlock] || [$master getName] in [list $::scan_flop_cell $::clock_gate_cell]
                || $name in $reset_sync_flops} {
            continue
        }
        if {[$master getName] ne $::flop_cell} {
            error "scan: $name is a [$master getName], which has no scan twin"
        }
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_en
        incr swapped
    }
    if {[llength $reset_sync_flops] != 4} {
        error "scan: expected the four flops of two reset synchronisers, found [llength $reset_sync_flops]"
    }
    puts "scan: $swapped flops swapped to $::scan_flop_cell, [llength $reset_sync_flops] reset synchroniser flops kept"
    return $swapped
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the flops of a strip in a U: up the western half and down the eastern half, each half in
# rows that alternate direction, so that a chain starts and ends near the south edge
proc strip_order {flops row_height} {
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $flops {
        if {[lindex $flop 1] < $middle} {
            lappend west $flop
        } else {
            lappend east $flop
        }
    }
    set order {}
    foreach half [list $west $east] direction {up down} {
        set rows {}
        foreach flop $half {
            dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
        }
        set row_keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set row_keys [lreverse $row_keys]
        }
        set eastward [expr {$direction eq "up"}]
        foreach key $row_keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {!$eastward} {
                set row [lreverse $row]
            }
            lappend order {*}[lmap flop $row {lindex $flop 0}]
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

# the second stage that follows each first stage of a data synchroniser, found from which
# flop's output reaches the other's input
proc synchroniser_followers {} {
    set followers {}
    dict for {path flops} [synchroniser_flops] {
        if {[lindex $flops 0 0] ne "vdp_sync"} {
            continue
        }
        set insts [lmap flop $flops {lindex $flop 1}]
        foreach first $insts {
            foreach second $insts {
                if {$second ne $first && [reaches $first $second 3]} {
                    dict set followers $first $second
                }
            }
        }
    }
    return $followers
}

# whether the output of one flop reaches the D input of another through at most depth cells
proc reaches {from to depth} {
    set target [[$to findITerm D] getNet]
    set frontier [list [[$from findITerm QN] getNet]]
    for {set level 0} {$level <= $depth} {incr level} {
        set next {}
        foreach net $frontier {
            if {$net eq $target} {
                return 1
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# chains by location after global placement: strips of equal flop count, west to east, each
# given to the scan port pair at its place along the south edge
proc stitch_scan_chains {chain_file} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # a synchroniser's second stage follows its first, so the first stage feeds nothing else on
    # the chain and never ends one
    set followers [synchroniser_followers]
    set seconds [dict values $followers]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::scan_flop_cell && $inst ni $seconds} {
            lappend flops [list $inst {*}[inst_centre $inst]]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]

    set ports {}
    for {set i 0} {$i < $::scan_chain_count} {incr i} {
        set scan_in [$block findBTerm "scan_in\[$i\]"]
        set scan_out [$block findBTerm "scan_out\[$i\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan: no port pair for chain $i"
        }
        set x [expr {([lindex [bterm_centre $scan_in] 0] + [lindex [bterm_centre $scan_out] 0]) / 2}]
        lappend ports [list $i $x $scan_in $scan_out]
    }
    set ports [lsort -integer -index 1 $ports]

    set chains {}
    set strip 0
    foreach port $ports {
        set first_flop [expr {$strip * $total / $::scan_chain_count}]
        incr strip
        set last_flop [expr {$strip * $total / $::scan_chain_count - 1}]
        set order {}
        foreach inst [strip_order [lrange $flops $first_flop $last_flop] $row_height] {
            lappend order $inst
            if {[dict exists $followers $inst]} {
                lappend order [dict get $followers $inst]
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

    # scan_out leaves the tie cell that held it low in the netlist
    foreach chain $chains {
        lassign $chain index x scan_in scan_out order
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $net
        }
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
    }

    write_chains $chain_file [lmap chain $chains {list [lindex $chain 0] [lindex $chain 4]}]
    puts "scan: $::scan_chain_count chains of $shortest to $longest flops, order in $chain_file"
}

# buffer, inverter or neither, by the kit's Liberty
set repeater_kinds {}
proc repeater_kind {master} {
    set name [$master getName]
    if {![dict exists $::repeater_kinds $name]} {
        set kind none
        set cells [get_lib_cells -quiet */$name]
        if {![$master isBlock] && [llength $cells] > 0} {
            if {[get_property [lindex $cells 0] is_buffer]} {
                set kind buffer
            } elseif {[get_property [lindex $cells 0] is_inverter]} {
                set kind inverter
            }
        }
        dict set ::repeater_kinds $name $kind
    }
    return [dict get $::repeater_kinds $name]
}

# inversions from one net to another through buffers and inverters, or -1 if it is not reached
proc path_inversions {from to} {
    set frontier [list [list $from 0]]
    for {set depth 0} {$depth <= 16 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inversions
            if {$net eq $to} {
                return $inversions
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set kind [repeater_kind [$inst getMaster]]
                if {![$iterm isInputSignal] || $kind eq "none"} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [list [$out getNet] [expr {$inversions + ($kind eq "inverter")}]]
                    }
                }
            }
        }
        set frontier $next
    }
    return -1
}

# chain order view (Integration notes, section Test): each flop with its load polarity, the inversions
# from scan_in to its SI modulo 2, and whether the RTL stores its register inverted (a name ending in _n)
proc write_chains {chain_file chains} {
    set block [ord::get_db_block]
    set file [open $chain_file w]
    foreach chain [lsort -integer -index 0 $chains] {
        lassign $chain index order
        puts $file "chain $index scan_in\[$index\] scan_out\[$index\] [llength $order]"
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set inversions 0
        foreach inst $order {
            set name [string map {\\ ""} [$inst getName]]
            set step [path_inversions $net [[$inst findITerm SI] getNet]]
            if {$step < 0} {
                error "scan: chain $index does not reach SI of $name"
            }
            set inversions [expr {($inversions + $step) % 2}]
            set polarity [expr {$inversions ? "inverted" : "true"}]
            set register [expr {[regexp {_n(\[[0-9]+\])*_reg$} $name] ? "complement" : "value"}]
            puts $file "$name $polarity $register"
            incr inversions
            set net [[$inst findITerm QN] getNet]
        }
    }
    close $file
}
