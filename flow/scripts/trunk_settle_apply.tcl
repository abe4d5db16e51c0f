source flow/scripts/trunk.tcl

# settling round, the database for its final pass when the trunk side's markers name no signal net
# The final pass's database with the round's trunk nets laid from the trunk side. The signal side is
# left out, since with no net to rip up it only routes the held block again (8 min 44 s in round 1 of
# trunk-first-1) and every marker that it would mend is mended by the final pass.
set round $::env(TRUNK_SETTLE_ROUND)
set from $::env(TRUNK_SETTLE_FROM)
set dir $eco_dir/settle_$round
read_db $from.odb
set trunks [read_list $dir/trunks.txt]
dict for {name entry} [def_net_entries $dir/route.def $trunks] {
    lay_wire [find_net $name] $entry
}
puts "clock_trunk: settling round $round, [llength $trunks] trunk nets laid, no signal net to route again"
write_db $dir/apply.odb
