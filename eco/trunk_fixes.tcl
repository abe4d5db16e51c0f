# the fix's nets by round, as trunk_fix.tcl writes them; round 0 gives them all
proc fix_nets {{round 0}} {
    set names {}
    foreach line [read_list $::eco_dir/fix_nets.txt] {
        regexp {^(\d+) (\S+)$} $line -> number name
        if {$round == 0 || $number == $round} {
            lappend names $name
        }
    }
    return $names
}

proc fix_rounds {} {
    set rounds 0
    foreach line [read_list $::eco_dir/fix_nets.txt] {
        regexp {^(\d+) } $line -> number
        set rounds [expr {max($rounds, $number)}]
    }
    return $rounds
}

# each fix net's wiring from its round's result, up to round last or from every round
proc fix_entries {{last ""}} {
    set entries {}
    if {$last eq ""} {
        set last [fix_rounds]
    }
    for {set round 1} {$round <= $last} {incr round} {
        set entries [dict merge $entries [def_net_entries $::eco_dir/fix_$round.def [fix_nets $round]]]
    }
    return $entries
}
