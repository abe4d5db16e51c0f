source eco/trunk.tcl
source eco/trunk_fixes.tcl

# polish
# A marker between a held trunk net and a signal net can outlast every pass of the repair, because the
# router may move only the signal net (trunk-2: a trunk's M4 landing at a buffer's pin against a signal
# net passing by). A session from the repair's DEF releases the trunk nets that the repair's last markers
# name, so that they are routed wires again, takes the wires off the signal nets named there, and routes
# once more. Every other trunk net stays held.
set polish_passes 20
set file [open $eco_dir/repair.txt]
set violations [lindex [read $file] 1]
close $file
if {$violations == 0} {
    file copy -force $eco_dir/repair.def $eco_dir/polish.def
    close [open $eco_dir/polish_trunks.txt w]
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

# a released trunk net gets the wiring that the repair held: its batch's, the fix's or the start's
proc trunk_entry {name} {
    set fix [fix_entries]
    if {[dict exists $fix $name]} {
        return [dict get $fix $name]
    }
    for {set colour 1} {$colour <= [batch_count]} {incr colour} {
        if {$name in [batch_nets $colour]} {
            return [dict get [def_net_entries $::eco_dir/batch_$colour.def [list $name]] $name]
        }
    }
    return [dict get [def_net_entries $::start_dir/6_final.def [list $name]] $name]
}

set trunks {}
set signals {}
foreach line [read_list $eco_dir/repair.drc.rpt] {
    if {![regexp {^\s*srcs:} $line]} {
        continue
    }
    foreach source [regexp -all -inline {net:\S+} $line] {
        set name [string range $source 4 end]
        if {$name in {VDD VSS} || $name in $trunks || $name in $signals} {
            continue
        }
        set net [find_net $name]
        if {[info exists trunk($name)]} {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
            $net clearSpecial
            foreach iterm [$net getITerms] {
                $iterm clearSpecial
            }
            lay_wire $net [trunk_entry $name]
            lappend trunks $name
        } else {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend signals $name
        }
    }
}
if {[llength $trunks] + [llength $signals] == 0} {
    error "clock_trunk: the repair's $violations violations name no signal or trunk net"
}
set file [open $eco_dir/polish_trunks.txt w]
puts $file [join $trunks \n]
close $file
puts "clock_trunk: $violations violations after the repair, [llength $trunks] trunk nets released and\
[llength $signals] signal nets to route again: [concat $trunks $signals]"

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
