source flow/config.tcl
set_thread_count $threads

set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set source_dir [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : $build_dir}]
set view_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set chain_file [expr {[info exists ::env(VIEWS_CHAINS)] ? $::env(VIEWS_CHAINS) : "$source_dir/scan_chains_cts.txt"}]

proc fail {message} {
    puts "compare_views: FAIL $::corner $message"
    exit 1
}

if {$corner ni {slow typical fast}} {
    fail "VIEWS_CORNER is '$corner', not slow, typical or fast"
}
set database $source_dir/6_final.odb
set lib_file $view_dir/${design}_$corner.lib
set spef_file $view_dir/$design.spef
foreach input [list $database $lib_file $spef_file $chain_file] {
    if {![file exists $input]} {
        fail "missing $input"
    }
}

# sign-off's load and driver on the ports, and its derates
set output_load 4.0
set port_driver BUFx4_ASAP7_75t_L
set derate 0.05
set macro_derate 0.10
set tolerance_ps 0.01
set core_clock clk
set reset_ports {rst_n apb_rst_n}

# Liberty reader
# The file is read into nested lists, {group type arguments body} and {attribute name value}. Anything
# outside that grammar stops the comparison with its line.
proc liberty_line {text offset} {
    return [expr {[regexp -all {\n} [string range $text 0 $offset]] + 1}]
}

proc liberty_error {position message} {
    upvar #0 liberty_text text liberty_starts starts
    set offset [expr {$position < [llength $starts] ? [lindex $starts $position] : [string length $text] - 1}]
    fail "$::lib_file: $message at line [liberty_line $text $offset]"
}

proc liberty_value {token} {
    if {[string index $token 0] eq "\""} {
        return [string range $token 1 end-1]
    }
    return $token
}

proc liberty_statements {position_name nested} {
    upvar $position_name position
    upvar #0 liberty_tokens tokens liberty_starts starts liberty_text text
    set count [llength $tokens]
    set items {}
    while {$position < $count} {
        set name [lindex $tokens $position]
        if {$name eq "\}"} {
            if {!$nested} {
                liberty_error $position "unmatched '\}'"
            }
            return $items
        }
        if {[string match {[(){}:;,]} $name] || [string index $name 0] eq "\""} {
            liberty_error $position "expected a name, found '$name'"
        }
        set separator [lindex $tokens [incr position]]
        if {$separator eq ":"} {
            set value [lindex $tokens [incr position]]
            if {$position >= $count || [string match {[(){}:;,]} $value]} {
                liberty_error $position "no value for $name"
            }
            set next [lindex $tokens [incr position]]
            if {$next eq ";"} {
                incr position
            } else {
                # OpenSTA writes the cell's area without a semicolon, so a line end closes an attribute too
                set value_end [expr {[lindex $starts [expr {$position - 1}]] + [string length $value]}]
                set gap [string range $text $value_end [expr {[lindex $starts $position] - 1}]]
                if {$next ne "\}" && [string first "\n" $gap] < 0} {
                    liberty_error $position "expected ';' after $name : $value"
                }
            }
            lappend items [list attribute $name [liberty_value $value]]
        } elseif {$separator eq "("} {
            set arguments {}
            incr position
            while {[lindex $tokens $position] ne ")"} {
                set argument [lindex $tokens $position]
                if {$position >= $count || [string match {[(){}:;]} $argument]} {
                    liberty_error $position "bad argument list of $name"
                }
                if {$argument ne ","} {
                    lappend arguments [liberty_value $argument]
                }
                incr position
            }
            set next [lindex $tokens [incr position]]
            if {$next eq "\{"} {
                incr position
                set body [liberty_statements position 1]
                if {[lindex $tokens $position] ne "\}"} {
                    liberty_error $position "group $name ([join $arguments ,]) is not closed"
                }
                incr position
                lappend items [list group $name $arguments $body]
            } elseif {$next eq ";"} {
                incr position
                lappend items [list attribute $name $arguments]
            } else {
                liberty_error $position "expected '\{' or ';' after $name ([join $arguments ,])"
            }
        } else {
            liberty_error $position "expected ':' or '(' after $name"
        }
    }
    if {$nested} {
        liberty_error $position "end of file inside a group"
    }
    return $items
}

set channel [open $lib_file]
set liberty_text [read $channel]
close $channel
set liberty_tokens {}
set liberty_starts {}
set comment_end -1
foreach span [regexp -all -indices -inline {/\*|"[^"]*"|\\\n|[(){}:;,]|[^\s(){}:;,"\\/]+|\S} $liberty_text] {
    lassign $span first last
    set token [string range $liberty_text $first $last]
    if {$first <= $comment_end || $token eq "\\\n"} {
        continue
    }
    if {$token eq "/*"} {
        set comment_end [expr {[string first "*/" $liberty_text $first] + 1}]
        if {$comment_end < 1} {
            fail "$lib_file: unterminated comment at line [liberty_line $liberty_text $first]"
        }
        continue
    }
    if {$token in {\\ \" /}} {
        fail "$lib_file: cannot read '$token' at line [liberty_line $liberty_text $first]"
    }
    lappend liberty_tokens $token
    lappend liberty_starts $first
}
set position 0
set items [liberty_statements position 0]
if {[llength $items] != 1 || [lrange [lindex $items 0] 0 1] ne {group library}} {
    fail "$lib_file holds no single library group"
}

# units, templates and the cell
proc attributes {body} {
    set values {}
    foreach item $body {
        if {[lindex $item 0] eq "attribute"} {
            dict set values [lindex $item 1] [lindex $item 2]
        }
    }
    return $values
}

proc groups {body type} {
    set found {}
    foreach item $body {
        if {[lindex $item 0] eq "group" && [lindex $item 1] eq $type} {
            lappend found $item
        }
    }
    return $found
}

set library_body [lindex $items 0 3]
set library_attributes [attributes $library_body]
if {![dict exists $library_attributes time_unit] || [dict get $library_attributes time_unit] ne "1ps"
        || ![dict exists $library_attributes capacitive_load_unit]
        || [dict get $library_attributes capacitive_load_unit] ne {1 fF}} {
    fail "$lib_file is not in ps and fF"
}
set templates {}
foreach group [groups $library_body lu_table_template] {
    lassign $group - - arguments body
    set values [attributes $body]
    if {[dict keys $values] ne {variable_1 index_1} || [dict get $values variable_1] ne "total_output_net_capacitance"} {
        fail "$lib_file: template [lindex $arguments 0] is not a table over the output load"
    }
    dict set templates [lindex $arguments 0] [split [lindex [dict get $values index_1] 0] ,]
}
set cells [groups $library_body cell]
if {[llength $cells] != 1 || [lindex $cells 0 2] ne $design} {
    fail "$lib_file holds no single cell $design"
}

proc liberty_table {group where} {
    lassign $group - kind arguments body
    set template [lindex $arguments 0]
    set index {}
    set values {}
    foreach item $body {
        lassign $item item_type name value
        if {$item_type eq "attribute" && $name eq "index_1"} {
            set index [split [lindex $value 0] ,]
        } elseif {$item_type eq "attribute" && $name eq "values" && [llength $value] == 1} {
            set values [split [lindex $value 0] ,]
        } else {
            fail "$::lib_file: cannot read $name in $kind of $where"
        }
    }
    if {$template eq "scalar"} {
        if {[llength $values] != 1 || [llength $index]} {
            fail "$::lib_file: $kind of $where is not a scalar"
        }
        return [list [expr {[lindex $values 0]}]]
    }
    if {![dict exists $::templates $template]} {
        fail "$::lib_file: $kind of $where names no template of the library"
    }
    if {![llength $index]} {
        set index [dict get $::templates $template]
    }
    if {[llength $index] < 2 || [llength $index] != [llength $values]} {
        fail "$::lib_file: $kind of $where has [llength $values] values on [llength $index] loads"
    }
    return [list [lmap value $index {expr {$value}}] [lmap value $values {expr {$value}}]]
}

# linear in the load between and beyond the table's points, as OpenSTA looks up a table of one axis
proc table_at {table load} {
    if {[llength $table] == 1} {
        return [lindex $table 0]
    }
    lassign $table index values
    set i 0
    while {$i < [llength $index] - 2 && $load > [lindex $index [expr {$i + 1}]]} {
        incr i
    }
    lassign [lrange $index $i [expr {$i + 1}]] x1 x2
    lassign [lrange $values $i [expr {$i + 1}]] y1 y2
    return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

# Liberty values by {port kind transition clock}: setup and hold in ps, clock to output as {table capacitance}
set liberty {}
set liberty_ports {}
set clock_pins {}
set insertion {}
set reset_arcs {}
set pin_groups {}
foreach item [lindex $cells 0 3] {
    lassign $item item_type name arguments body
    if {$item_type eq "attribute" && $name in {area is_macro_cell}} {
        continue
    }
    if {$item_type eq "group" && $name eq "pin"} {
        lappend pin_groups $item
    } elseif {$item_type eq "group" && $name eq "bus"} {
        foreach bus_item $body {
            if {[lindex $bus_item 0] eq "group" && [lindex $bus_item 1] eq "pin"} {
                lappend pin_groups $bus_item
            } elseif {[lindex $bus_item 0] ne "attribute" || [lindex $bus_item 1] ni {bus_type direction capacitance}} {
                fail "$lib_file: cannot read [lindex $bus_item 1] in bus [lindex $arguments 0]"
            }
        }
    } else {
        fail "$lib_file: cannot read $name in cell $design"
    }
}
foreach group $pin_groups {
    lassign $group - - arguments body
    set port [lindex $arguments 0]
    set capacitance ""
    foreach item $body {
        lassign $item item_type name value
        if {$item_type eq "attribute" && $name eq "direction"} {
            dict set liberty_ports $port $value
        } elseif {$item_type eq "attribute" && $name eq "capacitance"} {
            set capacitance $value
        } elseif {$item_type eq "attribute" && $name eq "clock" && $value eq "true"} {
            lappend clock_pins $port
        } elseif {$item_type ne "group" || $name ne "timing"} {
            fail "$lib_file: cannot read $name in pin $port"
        }
    }
    if {![string is double -strict $capacitance]} {
        fail "$lib_file: pin $port has no capacitance"
    }
    foreach timing [groups $body timing] {
        set related ""
        set type ""
        set tables {}
        foreach item [lindex $timing 3] {
            lassign $item item_type name value
            if {$item_type eq "attribute" && $name eq "related_pin"} {
                set related $value
            } elseif {$item_type eq "attribute" && $name eq "timing_type"} {
                set type $value
            } elseif {$item_type eq "attribute" && $name eq "timing_sense"} {
                continue
            } elseif {$item_type eq "group" && $name in {cell_rise cell_fall rise_transition fall_transition
                    rise_constraint fall_constraint}} {
                dict set tables $name [liberty_table $item "pin $port"]
            } else {
                fail "$lib_file: cannot read $name in a timing group of pin $port"
            }
        }
        switch -- $type {
            setup_rising - hold_rising {
                set kind [string map {_rising ""} $type]
                foreach transition {rise fall} {
                    if {[dict exists $tables ${transition}_constraint]} {
                        set table [dict get $tables ${transition}_constraint]
                        if {[llength $table] != 1} {
                            fail "$lib_file: the $kind arc of $port is not a scalar"
                        }
                        dict set liberty [list $port $kind $transition $related] [lindex $table 0]
                    }
                }
            }
            rising_edge {
                foreach transition {rise fall} {
                    if {[dict exists $tables cell_$transition]} {
                        dict set liberty [list $port output $transition $related] \
                            [list [dict get $tables cell_$transition] $capacitance]
                    }
                }
            }
            min_clock_tree_path - max_clock_tree_path {
                if {![dict exists $tables cell_rise] || [llength [dict get $tables cell_rise]] != 1} {
                    fail "$lib_file: the $type of $port has no scalar rise"
                }
                dict set insertion $port [string range $type 0 2] [lindex [dict get $tables cell_rise] 0]
            }
            combinational {
                # the reset ports reach the readies through the synchronisers' clear; left out with them
                if {$related ni $reset_ports} {
                    fail "$lib_file: $port has a 'combinational' arc from '$related', which this comparison cannot match"
                }
                dict lappend reset_arcs $related $port
            }
            default {
                fail "$lib_file: $port has a '$type' arc from '$related', which this comparison cannot match"
            }
        }
    }
}
puts "compare_views: $corner [file tail $lib_file], [dict size $liberty_ports] pins, [dict size $liberty] arc values"

# the block at this corner, with the views' parasitics and the handed-over constraints
read_db $database
set block [ord::get_db_block]
foreach lib $libs($corner) {
    read_liberty $lib
}
read_spef $spef_file

# The driving cell is taken out of a copy of the constraints, as the views' timing step does; the
# settings below put it back where sign-off has it.
set sdc_dir $build_dir/compare_views/$corner
file mkdir $sdc_dir
set removed 0
foreach sdc [glob constraints/*.sdc] {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    incr removed [regsub -all -line {^set_driving_cell [^\\]*$} $text {} text]
    set channel [open $sdc_dir/[file tail $sdc] w]
    puts -nonewline $channel $text
    close $channel
}
if {$removed != 1} {
    fail "expected one set_driving_cell line in constraints/, removed $removed"
}
set ::clock_tree_built 1
read_sdc $sdc_dir/vdp_func.sdc
if {[info commands ::clock_arrival::measure] eq ""} {
    fail "the constraints did not source sign-off's clock arrival procedures"
}

# ports of the block against the pins of the model, which lists the supply pins as inputs without arcs
set design_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set design_ports [$bterm getName] input
    } else {
        dict set design_ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
}
foreach port [lsort -unique [concat [dict keys $design_ports] [dict keys $liberty_ports]]] {
    if {![dict exists $liberty_ports $port]} {
        fail "$port is a port of the block but no pin of the model"
    }
    if {![dict exists $design_ports $port]} {
        fail "$port is a pin of the model but no port of the block"
    }
    if {[dict get $liberty_ports $port] ne [dict get $design_ports $port]} {
        fail "$port is [dict get $design_ports $port] in the block and [dict get $liberty_ports $port] in the model"
    }
}
set clock_port {}
foreach clock [all_clocks] {
    dict set clock_port [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set clock_ports [lsort [dict values $clock_port]]
if {[lsort $clock_pins] ne $clock_ports} {
    fail "the model's clock pins $clock_pins are not the clock ports $clock_ports"
}

# left out: the resets, bounded by a maximum delay, and any scan chain end on a register of another
# clock than the core's, whose path is a crossing under that same bound
set left_out {}
foreach port $reset_ports {
    if {![dict exists $design_ports $port]} {
        fail "no reset port $port"
    }
    dict set left_out $port "reset, bounded by a maximum delay"
}
set channel [open $chain_file]
set chains {}
while {[gets $channel line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+\d+$} $line -> index scan_in scan_out]} {
        dict set chains $index [list $scan_in $scan_out]
        set registers($index) {}
    } elseif {[info exists index] && [regexp {^(\S+)\s+(true|inverted)\s+(value|complement)$} $line -> name]} {
        lappend registers($index) $name
    } elseif {[string trim $line] ne ""} {
        fail "$chain_file: unread line '$line'"
    }
}
close $channel
if {![dict size $chains]} {
    fail "$chain_file lists no chain"
}
dict for {index ports} $chains {
    lassign $ports scan_in scan_out
    foreach {port name} [list $scan_in [lindex $registers($index) 0] $scan_out [lindex $registers($index) end]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL" || ![dict exists $design_ports $port]} {
            fail "$chain_file: chain $index names $port and $name, not both in the database"
        }
        set clocks {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked]} {
                set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
            }
        }
        set clocks [lsort -unique $clocks]
        if {![llength $clocks]} {
            fail "chain $index: no clock reaches $name"
        }
        if {$clocks ne [list $core_clock]} {
            dict set left_out $port "chain $index [expr {$port eq $scan_in ? "starts" : "ends"}] on $name, clocked by [join $clocks {, }]"
        }
    }
}
dict for {port reason} $left_out {
    puts "compare_views: left out $port ($reason)"
}
dict for {port outputs} $reset_arcs {
    puts "compare_views: left out the arcs from $port to [join [lsort -unique $outputs] {, }] (reset, bounded by a maximum delay)"
}

# Each input gets an arrival at 0 from a clock of its own, as write_timing_model gives it; the paths
# from that clock are grouped apart from the budgets' paths, which start at the mean clock arrival.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {![dict exists $left_out [get_full_name $port]]} {
        lappend inputs $port
    }
}
create_clock -name port_clock -period $clock_period_ps
set_input_delay -clock port_clock 0 -add_delay $inputs
group_path -name port_paths -from [get_clocks port_clock]

# per input, the largest setup and hold requirement over every path to a register or clock gate
proc measure_inputs {} {
    set found {}
    foreach port $::inputs {
        set name [get_full_name $port]
        foreach transition {rise fall} {
            set path_ends [find_timing_paths -${transition}_from $port -path_group port_paths \
                -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
            foreach path_end $path_ends {
                if {!([$path_end is_check] || [$path_end is_gated_clock])} {
                    fail "the path from $name to [get_full_name [$path_end pin]] ends at no register or clock gate"
                }
                set edge [$path_end target_clk_edge]
                if {[$edge transition] ne "^"} {
                    fail "the path from $name to [get_full_name [$path_end pin]] is captured on a falling edge"
                }
                set clock [dict get $::clock_port [get_name [$edge clock]]]
                set arrival [[$path_end path] arrival]
                set latency [$path_end target_clk_delay]
                set margin [$path_end margin]
                if {[$path_end min_max] eq "max"} {
                    set key [list $name setup $transition $clock]
                    set value [expr {($arrival - $latency + $margin) * 1e12}]
                } else {
                    set key [list $name hold $transition $clock]
                    set value [expr {($latency - $arrival + $margin) * 1e12}]
                }
                if {![dict exists $found $key] || $value > [dict get $found $key]} {
                    dict set found $key $value
                }
            }
        }
    }
    return $found
}

# per output, the latest arrival after each launching clock edge
proc measure_outputs {} {
    sta::worst_slack_cmd max
    set found {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {[dict exists $::left_out $name]} {
            continue
        }
        set vertex [lindex [[sta::find_pin $name] vertices] 0]
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ unclocked } [$path tag]]} {
                    continue
                }
                if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock edge]} {
                    fail "cannot read the arrival tag '[$path tag]' at $name"
                }
                if {$clock eq "port_clock"} {
                    fail "an input reaches $name through logic alone"
                }
                if {$edge ne "^"} {
                    fail "$name is launched on a falling edge of $clock"
                }
                set key [list $name output $transition [dict get $::clock_port $clock]]
                set value [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
                if {![dict exists $found $key] || $value > [dict get $found $key]} {
                    dict set found $key $value
                }
            }
            $paths finish
        }
    }
    return $found
}

# register clock pins as sign-off measures them: min, mean and max in ps
proc clock_insertion {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins] || [dict size $means] != 1} {
        fail "no register latencies of $clock"
    }
    set latencies [lmap {pin corners} $pins {expr {[lindex $corners 1] * 1e12}}]
    return [list [tcl::mathfunc::min {*}$latencies] [expr {[lindex $means 1] * 1e12}] \
        [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
}

# model: derates of 1 and no load, as write_timing_model sees the block
set start [clock seconds]
set_timing_derate -early 1
set_timing_derate -late 1
set_timing_derate -cell_delay -early 1 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1 [get_lib_cells */fakeregfile_*]
set_load 0 [all_outputs]
set block_values(model) [dict merge [measure_outputs] [measure_inputs]]
dict for {clock port} $clock_port {
    set model_insertion($port) [clock_insertion $clock]
}
puts "compare_views: model settings timed in [expr {[clock seconds] - $start}] s"

# the model's arcs against the model settings; a clock-to-output table is read at the pin's own
# capacitance, the load it was written for
set compared 0
set mismatches {}
set keys {}
foreach key [lsort -unique [concat [dict keys $liberty] [dict keys $block_values(model)]]] {
    lassign $key port kind transition clock
    if {![dict exists $left_out $port]} {
        lappend keys $key
    }
}
foreach key $keys {
    if {![dict exists $liberty $key]} {
        fail "the block has a $key arc that the model lacks"
    }
    if {![dict exists $block_values(model) $key]} {
        fail "the model has a $key arc that the block lacks"
    }
    set value [dict get $liberty $key]
    if {[lindex $key 1] eq "output"} {
        lassign $value table capacitance
        set value [table_at $table $capacitance]
    }
    set difference [expr {[dict get $block_values(model) $key] - $value}]
    incr compared
    if {abs($difference) > $tolerance_ps} {
        lappend mismatches [list [expr {abs($difference)}] $key $value]
    }
}
if {[llength $mismatches]} {
    foreach mismatch [lrange [lsort -real -decreasing -index 0 $mismatches] 0 9] {
        lassign $mismatch - key value
        lassign $key port kind transition clock
        puts [format "compare_views: %s %s of %s, %s from %s: block %.3f ps, Liberty %.3f ps" $corner $kind $port \
            $transition $clock [dict get $block_values(model) $key] $value]
    }
    fail "model settings differ from the Liberty by more than $tolerance_ps ps on [llength $mismatches] of $compared arcs"
}

# OCV: sign-off's derates and output load
set start [clock seconds]
set early [expr {1 - $derate}]
set late [expr {1 + $derate}]
set_timing_derate -early $early
set_timing_derate -late $late
set_timing_derate -cell_delay -early [expr {1 - $macro_derate}] [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late [expr {1 + $macro_derate}] [get_lib_cells */fakeregfile_*]
set_load $output_load [all_outputs]
set block_values(OCV) [dict merge [measure_outputs] [measure_inputs]]
puts "compare_views: OCV settings timed in [expr {[clock seconds] - $start}] s"

# sign-off: as OCV, with the driver on every input, the clocks included
set start [clock seconds]
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set block_values(sign-off) [dict merge [measure_outputs] [measure_inputs]]
set signoff_insertion [clock_insertion $core_clock]
puts "compare_views: sign-off settings timed in [expr {[clock seconds] - $start}] s"

# per port: the Liberty's value and the block's, the larger over both transitions
set port_values {}
foreach key $keys {
    lassign $key port kind transition clock
    set value [dict get $liberty $key]
    if {$kind eq "output"} {
        lassign $value table capacitance
        set value [table_at $table [expr {$capacitance + $output_load}]]
    }
    set values [list Liberty $value]
    foreach setting {OCV sign-off} {
        if {![dict exists $block_values($setting) $key]} {
            fail "no $setting value for the $key arc"
        }
        lappend values $setting [dict get $block_values($setting) $key]
    }
    if {[dict exists $port_values $port $kind] && [dict get $port_values $port $kind clock] ne $clock} {
        fail "$port has $kind arcs from [dict get $port_values $port $kind clock] and $clock"
    }
    dict set port_values $port $kind clock $clock
    foreach {name value} $values {
        if {![dict exists $port_values $port $kind $name] || $value > [dict get $port_values $port $kind $name]} {
            dict set port_values $port $kind $name $value
        }
    }
}

# groups of ports by their budgets, as the run records list them
set port_groups {
    {``agu_*`` in} input {agu_*}
    {"``lsu_iss_ready``, ``lsu_rpl_ready``"} input {lsu_iss_ready lsu_rpl_ready}
    {"``lsu_cmt_*``, ``lsu_vio_*`` in"} input {lsu_cmt_* lsu_vio_*}
    {``lsu_sqh_*`` in} input {lsu_sqh_*}
    {``apb_*`` in} input {apb_*}
    {``scan_in``} input {scan_in*}
    {``apb_*`` out} output {apb_*}
    {``agu_ready``} output {agu_ready}
    {"``lsu_iss_*``, ``lsu_rpl_*`` out"} output {lsu_iss_* lsu_rpl_*}
    {"``lsu_cmt_ready``, ``lsu_vio_ready``"} output {lsu_cmt_ready lsu_vio_ready}
    {``lsu_sqh_ready``} output {lsu_sqh_ready}
    {``scan_out``} output {scan_out*}
}
set members {}
dict for {port kinds} $port_values {
    set label ""
    foreach {group direction patterns} $port_groups {
        if {[dict get $design_ports $port] eq $direction} {
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    set label $group
                    break
                }
            }
        }
        if {$label ne ""} {
            break
        }
    }
    if {$label eq ""} {
        fail "$port is in no port group"
    }
    dict lappend members $label $port
}

proc difference_range {differences} {
    set low [expr {round([tcl::mathfunc::min {*}$differences])}]
    set high [expr {round([tcl::mathfunc::max {*}$differences])}]
    if {$low == $high} {
        return [format %+d $low]
    }
    return [format "%+d to %+d" $low $high]
}

puts "compare_views: $corner_tag($corner) against the block, ps from the rising edge at the clock pin:"
foreach {group direction patterns} $port_groups {
    if {![dict exists $members $group]} {
        fail "no port of $group has an arc"
    }
    set ports [dict get $members $group]
    foreach kind [expr {$direction eq "input" ? {setup hold} : {output}}] {
        set worst ""
        set block_worst {OCV {} sign-off {}}
        set differences {OCV {} sign-off {}}
        foreach port $ports {
            if {![dict exists $port_values $port $kind]} {
                fail "$port of $group has no $kind arc"
            }
            set values [dict get $port_values $port $kind]
            if {$worst eq "" || [dict get $values Liberty] > [lindex $worst 0]} {
                set worst [list [dict get $values Liberty] $port]
            }
            foreach setting {OCV sign-off} {
                dict lappend block_worst $setting [dict get $values $setting]
                dict lappend differences $setting [expr {[dict get $values $setting] - [dict get $values Liberty]}]
            }
        }
        puts [format "   %s, %s, %d, %.1f (``%s``), %.1f, %.1f, %s, %s" $group \
            [expr {$kind eq "output" ? "clock to output" : $kind}] [llength $ports] {*}$worst \
            [tcl::mathfunc::max {*}[dict get $block_worst OCV]] [tcl::mathfunc::max {*}[dict get $block_worst sign-off]] \
            [difference_range [dict get $differences OCV]] [difference_range [dict get $differences sign-off]]]
    }
}

# clock insertion: the model's clock tree paths against the registers' clock pins
foreach clock $clock_ports {
    if {![dict exists $insertion $clock min] || ![dict exists $insertion $clock max]} {
        fail "the model has no clock tree path on $clock"
    }
}
lassign $model_insertion($core_clock) low mean high count
puts "compare_views: clock insertion, $count register clock pins of $core_clock:"
puts "   * - $corner_tag($corner)"
puts [format "     - %.1f to %.1f" [dict get $insertion $core_clock min] [dict get $insertion $core_clock max]]
puts [format "     - %.1f, %.1f, %.1f" $low $mean $high]
puts [format "     - %.1f" [lindex $signoff_insertion 1]]
foreach clock $clock_ports {
    if {$clock ne $core_clock} {
        puts [format "     - %.1f to %.1f; %.1f" [dict get $insertion $clock min] [dict get $insertion $clock max] \
            [lindex $model_insertion($clock) 1]]
    }
}

puts "compare_views: ok $corner model settings equal the Liberty within $tolerance_ps ps on $compared arcs"
