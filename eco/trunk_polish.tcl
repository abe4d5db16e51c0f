source eco/trunk.tcl

# polish, signal side
# A session from the repair's DEF with the polished trunk wiring laid and every trunk net held. The signal
# nets that the repair's last markers or the trunk side's markers name lose their wires and are routed
# once more.
set polish_passes 20
set file [open $eco_dir/repair.txt]
set violations [lindex [read $file] 1]
close $file
if {$violations == 0} {
    file copy -force $eco_dir/repair.def $eco_dir/polish.def
    set file [open $eco_dir/polish.txt w]
    puts $file "violations 0"
    close $file
    puts "clock_trunk: the repair ended clean, nothing to polish"
    exit
}

read_design $eco_dir/repair.def
set block [ord::get_db_block]
foreach name [read_list $eco_dir/trunk_nets.txt] {
    set trunk($name) 1
}
set trunks [read_list $eco_dir/polish_trunks.txt]
if {[llength $trunks] > 0} {
    dict for {name entry} [def_net_entries $eco_dir/polish_route.def $trunks] {
        set net [find_net $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        lay_wire $net $entry
        hold_net $net
    }
}

set signals {}
foreach report [list $eco_dir/repair.drc.rpt $eco_dir/polish_route.drc.rpt] {
    foreach line [read_list $report] {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach source [regexp -all -inline {net:\S+} $line] {
            set name [string range $source 4 end]
            if {$name in {VDD VSS} || [info exists trunk($name)] || $name in $signals} {
                continue
            }
            set net [find_net $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend signals $name
        }
    }
}
puts "clock_trunk: $violations violations after the repair, [llength $trunks] trunk nets routed again,\
[llength $signals] signal nets to route again: $signals"

read_guides $eco_dir/guides_all.txt
apply_clock_layers
set begin [clock seconds]
detailed_route -output_drc $eco_dir/polish.drc.rpt -droute_end_iter $polish_passes -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "clock_trunk: polish routed in [expr {[clock seconds] - $begin}] s with $violations violations"
write_def $eco_dir/polish.def
set file [open $eco_dir/polish.txt w]
puts $file "violations $violations"
close $file
