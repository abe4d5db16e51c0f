source eco/trunk.tcl
source eco/trunk_fixes.tcl

# one round of the fix
# As a batch, from the held database: every batch's wiring but the fix's nets is laid and held, the
# signal nets that the fix leaves out lose their wiring, earlier rounds are laid and held, and later
# rounds' nets are made special so that the router leaves them.
set number $::env(TRUNK_FIX_ROUND)
read_db $eco_dir/hold.odb
set block [ord::get_db_block]
set fix [fix_nets]
for {set colour 1} {$colour <= [batch_count]} {incr colour} {
    dict for {name entry} [def_net_entries $eco_dir/batch_$colour.def [batch_nets $colour]] {
        if {$name in $fix} {
            continue
        }
        set net [find_net $name]
        lay_wire $net $entry
        hold_net $net
    }
}
foreach name [read_list $eco_dir/fix_released.txt] {
    foreach swire [[find_net $name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
dict for {name entry} [fix_entries [expr {$number - 1}]] {
    set net [find_net $name]
    lay_wire $net $entry
    hold_net $net
}
for {set later [expr {$number + 1}]} {$later <= [fix_rounds]} {incr later} {
    foreach name [fix_nets $later] {
        [find_net $name] setSpecial
    }
}
set names [fix_nets $number]
read_guides $eco_dir/guides_fix_$number.txt

foreach name $names {
    set in_round($name) 1
}
set windows {}
foreach line [read_list $eco_dir/windows.txt] {
    regexp {^(\S+) (.*)$} $line -> name window
    if {[info exists in_round($name)]} {
        lappend windows $window
    }
}
obstruct_outside $windows

apply_clock_layers
set begin [clock seconds]
detailed_route -output_drc $eco_dir/fix_$number.drc.rpt -droute_end_iter $batch_passes -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "clock_trunk: fix round $number, [llength $names] nets, routed in [expr {[clock seconds] - $begin}] s with\
$violations violations"
write_def $eco_dir/fix_$number.def
set file [open $eco_dir/fix_$number.txt w]
puts $file "violations $violations"
close $file
