source flow/config.tcl
set_thread_count $threads

# The latest sinks of clk are brought forward by giving clock buffers above them the SLVT master, which has the
# LVT master's footprint and pins, so no wire moves. A buffer is taken only when every sink below it stays 12 ps
# later than the earliest sink, so the earliest sink never moves.
set target_ps 74.0
set clearance_ps 12.0
set swap_limit 40

read_db $::env(SKEW_DB)
set block [ord::get_db_block]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc constraints/vdp_func.sdc
foreach corner $corners {
    read_spef -corner $corner $::env(SKEW_SPEF)
}

# sinks: register clock pins and the macros' clock pins, as check_skew counts them
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "NULL" && $pin ni $sinks && [sta::is_clock $pin]} {
                lappend sinks $pin
            }
        }
    }
}

# latency of the rising edge at each sink, midway between its early and late arrival
proc measure {} {
    sta::worst_slack_cmd max
    set latencies {}
    foreach pin $::sinks {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] && $clock eq "clk"} {
                    dict lappend times $corner [$path arrival]
                }
            }
            $paths finish
        }
        dict for {corner values} $times {
            set latency [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e12}]
            dict set latencies $corner [get_full_name $pin] $latency
        }
    }
    return $latencies
}

proc driver {pin} {
    set outputs [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
    if {[llength $outputs] != 1} {
        return ""
    }
    return [get_cells -of_objects $outputs]
}

# every sink below a cell of the tree
proc sinks_below {cell latencies} {
    set found {}
    set stack [list $cell]
    while {[llength $stack] > 0} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach output [get_pins -of_objects $current -filter "direction==output"] {
            foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
                if {[dict exists $latencies [get_full_name $load]]} {
                    lappend found [dict get $latencies [get_full_name $load]]
                }
                set master [get_property [get_cells -of_objects $load] ref_name]
                if {[regexp {^(BUF|INV|ICG)} $master]} {
                    lappend stack [get_cells -of_objects $load]
                }
            }
        }
    }
    return $found
}

set swapped {}
while 1 {
    set latencies [measure]
    set worst 0.0
    set summary {}
    foreach corner $corners {
        set ranked [lsort -real -stride 2 -index 1 [dict get $latencies $corner]]
        set skew [expr {[lindex $ranked end] - [lindex $ranked 1]}]
        lappend summary [format "%s %.1f ps" $corner $skew]
        if {$skew > $worst} {
            set worst $skew
            set worst_corner $corner
            set earliest [lindex $ranked 1]
            set latest_pin [lindex $ranked end-1]
        }
    }
    puts "clock_skew: [join $summary {, }] after [llength $swapped] swaps"
    if {$worst <= $target_ps || [llength $swapped] >= $swap_limit} {
        break
    }

    # the highest LVT buffer above the latest sink whose sinks all stay clear of the earliest
    set corner_latencies [dict get $latencies $worst_corner]
    set cell [driver $latest_pin]
    set choice ""
    while {$cell ne ""} {
        set master [get_property $cell ref_name]
        if {[regexp {^BUF.*_ASAP7_75t_L$} $master]} {
            set below [sinks_below $cell $corner_latencies]
            if {[tcl::mathfunc::min {*}$below] - $earliest < $clearance_ps} {
                break
            }
            set choice $cell
        }
        # through a clock gate by its clock pin
        set input [get_pins -of_objects $cell -filter "direction==input"]
        if {[llength $input] != 1} {
            set input [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
        }
        if {[llength $input] != 1} {
            break
        }
        set cell [driver [get_full_name $input]]
    }
    if {$choice eq ""} {
        puts "clock_skew: no buffer above $latest_pin can move"
        break
    }
    set master [string map {_ASAP7_75t_L _ASAP7_75t_SL} [get_property $choice ref_name]]
    replace_cell $choice $master
    lappend swapped [get_full_name $choice]
    puts "clock_skew: [get_full_name $choice] takes $master, for $latest_pin"
}

file mkdir $report_dir
set report [open $report_dir/clock_skew.txt w]
puts $report "buffers given the SLVT master: [llength $swapped]"
foreach name $swapped {
    puts $report $name
}
foreach corner $corners {
    puts $report [format "%s setup %s ps, hold %s ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $report
puts "clock_skew: [llength $swapped] buffers given the SLVT master, $report_dir/clock_skew.txt"
write_db $::env(SKEW_OUT)
