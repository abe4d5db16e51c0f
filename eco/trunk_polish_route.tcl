source eco/trunk.tcl

# polish, trunk side
# A marker between a held trunk net and a signal net can outlast every pass of the repair, because the
# router may move only the signal net (trunk-2 and trunk-3: a trunk's M4 landing at a buffer's pin against
# a signal net passing by). The trunk nets that the repair's last markers name are routed again here, as a
# batch of their own from the repair's DEF, with every signal net held as the repair left it and M2 to M5
# obstructed outside a window of strap_window_um round each of their pins, so that the new landing goes
# round the signal wiring. Released to the router without the obstructions, the trunk net had taken an M5
# jog 1.4 um from its pins.
set file [open $eco_dir/repair.txt]
set violations [lindex [read $file] 1]
close $file
set trunks {}
if {$violations == 0} {
    close [open $eco_dir/polish_trunks.txt w]
    close [open $eco_dir/polish_route.def w]
    close [open $eco_dir/polish_route.drc.rpt w]
    puts "clock_trunk: the repair ended clean, no trunk net to route again"
    exit
}

read_design $eco_dir/repair.def
set block [ord::get_db_block]
foreach name [read_list $eco_dir/trunk_nets.txt] {
    set trunk($name) 1
}
foreach line [read_list $eco_dir/repair.drc.rpt] {
    if {![regexp {^\s*srcs:} $line]} {
        continue
    }
    foreach source [regexp -all -inline {net:\S+} $line] {
        set name [string range $source 4 end]
        if {[info exists trunk($name)] && $name ni $trunks} {
            lappend trunks $name
        }
    }
}
set file [open $eco_dir/polish_trunks.txt w]
puts $file [join $trunks \n]
close $file
if {[llength $trunks] == 0} {
    close [open $eco_dir/polish_route.def w]
    close [open $eco_dir/polish_route.drc.rpt w]
    puts "clock_trunk: the repair's $violations violations name no trunk net"
    exit
}

set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getName] in $trunks} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    } elseif {![$net isSpecial]} {
        hold_net $net
        incr held
    }
}
puts "clock_trunk: [llength $trunks] trunk nets to route again round $held held signal nets: $trunks"

write_guides $trunks $eco_dir/guides_polish.txt
read_guides $eco_dir/guides_polish.txt

set windows {}
foreach name $trunks {
    lappend windows {*}[pin_windows [find_net $name] [um_to_dbu $strap_window_um]]
}
obstruct_outside $windows

apply_clock_layers
set begin [clock seconds]
detailed_route -output_drc $eco_dir/polish_route.drc.rpt -droute_end_iter $batch_passes -verbose 1
puts "clock_trunk: [llength $trunks] trunk nets routed in [expr {[clock seconds] - $begin}] s with\
[drt::detailed_route_num_drvs] violations"
write_def $eco_dir/polish_route.def
