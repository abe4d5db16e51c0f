source eco/trunk.tcl
source eco/trunk_fixes.tcl

# repair
# A session from the start DEF with every wire in place. The rerouted trunk nets are laid from the
# batches and every trunk net is held. The signal nets that a batch's violations name are the ones that
# the new trunk wiring meets: they lose their wires and are routed again from their guides, and the
# router mends whatever else is left round the held trunk. A first try took every signal net within a
# layer's spacing of a new trunk shape, 3,443 nets, mostly where vias' enclosures were counted on both
# layers. What is left after repair_passes passes goes to the polish.
set repair_passes 20
read_design $start_dir/6_final.def
set block [ord::get_db_block]
for {set colour 1} {$colour <= [batch_count]} {incr colour} {
    dict for {name entry} [def_net_entries $eco_dir/batch_$colour.def [batch_nets $colour]] {
        lay_wire [find_net $name] $entry
    }
}
dict for {name entry} [fix_entries] {
    lay_wire [find_net $name] $entry
}
set held 0
foreach name [read_list $eco_dir/trunk_nets.txt] {
    hold_net [find_net $name]
    set trunk($name) 1
    incr held
}

set colliders {}
foreach name [read_list $eco_dir/fix_released.txt] {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend colliders $name
}
set markers 0
set reports {}
for {set colour 1} {$colour <= [batch_count]} {incr colour} {
    lappend reports $eco_dir/batch_$colour.drc.rpt
}
for {set round 1} {$round <= [fix_rounds]} {incr round} {
    lappend reports $eco_dir/fix_$round.drc.rpt
}
foreach report $reports {
    foreach line [read_list $report] {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        incr markers
        foreach source [regexp -all -inline {net:\S+} $line] {
            set name [string range $source 4 end]
            if {$name in {VDD VSS} || [info exists trunk($name)] || $name in $colliders} {
                continue
            }
            set net [find_net $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend colliders $name
        }
    }
}
set file [open $eco_dir/colliders.txt w]
puts $file [join $colliders \n]
close $file
puts "clock_trunk: $held trunk nets held, $markers batch violations,\
[llength $colliders] signal nets named there or left out by the fix to route again"

read_guides $eco_dir/guides_all.txt
apply_clock_layers
set begin [clock seconds]
detailed_route -output_drc $eco_dir/repair.drc.rpt -drc_report_iter_step 5 -droute_end_iter $repair_passes \
    -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "clock_trunk: repair routed in [expr {[clock seconds] - $begin}] s with $violations violations"
write_def $eco_dir/repair.def
set file [open $eco_dir/repair.txt w]
puts $file "violations $violations"
close $file
