# Pin windows of one net that meet let the router join two pins below M6 through both, by a wire that
# can reach past either pin's stub: clknet_leaf_75_clk linked two clock gate pins 1 um apart on M3 through
# their abutting 0.5 um windows. Such windows are cut back to window_um.
proc separate_windows {net grow} {
    set pins [pin_windows $net 0]
    set narrow [um_to_dbu $::window_um]
    set half [um_to_dbu [expr {$::separation_um / 2.0}]]
    set sizes [lrepeat [llength $pins] $grow]
    for {set i 0} {$i < [llength $pins]} {incr i} {
        lassign [lindex $pins $i] ax1 ay1 ax2 ay2
        for {set j [expr {$i + 1}]} {$j < [llength $pins]} {incr j} {
            lassign [lindex $pins $j] bx1 by1 bx2 by2
            set reach [expr {2 * ($grow + $half)}]
            if {$ax1 - $reach < $bx2 && $bx1 < $ax2 + $reach && $ay1 - $reach < $by2 && $by1 < $ay2 + $reach} {
                lset sizes $i $narrow
                lset sizes $j $narrow
            }
        }
    }
    set windows {}
    foreach pin $pins size $sizes {
        lassign $pin x1 y1 x2 y2
        lappend windows [list [expr {$x1 - $size}] [expr {$y1 - $size}] [expr {$x2 + $size}] [expr {$y2 + $size}]]
    }
    return $windows
}

# each trunk net's wiring, from its batch, the fix or the refix, the last one that routed it
proc trunk_entries {{refix 1}} {
    set fixed [fix_entries]
    if {$refix} {
        set names [read_list $::eco_dir/refix_nets.txt]
        if {[llength $names] > 0} {
            set fixed [dict merge $fixed [def_net_entries $::eco_dir/refix.def $names]]
        }
    }
    set entries {}
    for {set colour 1} {$colour <= [batch_count]} {incr colour} {
        dict for {name entry} [def_net_entries $::eco_dir/batch_$colour.def [batch_nets $colour]] {
            if {[dict exists $fixed $name]} {
                set entry [dict get $fixed $name]
            }
            dict set entries $name $entry
        }
    }
    return $entries
}
