source flow/scripts/trunk.tcl

# trunk nets after the round after routing
# The round after routing buffers the apb_clk port and reroutes the nets it touches with the plain
# router, which can drop a trunk net below M6: in build-3 the new net from the port buffer to the test
# clock mux passed a column of VSS via pads on M6 at the south edge through a 0.5 um jog on M4. Each
# trunk net left below M6 is routed again alone, round every other net held, as in the settling rounds.
set step $::env(TRUNK_ECO_STEP)
set dir $eco_dir/after_eco
file mkdir $dir

if {$step eq "find"} {
    read_db $start_dir/5_2_route.odb
    set block [ord::get_db_block]
    foreach lib $libs(slow) {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc constraints/vdp_flow.sdc

    # trunk nets: clock nets that reach no register or macro clock pin
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        dict set sinks [get_full_name $pin] 1
    }
    set trunks {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set clock 0
        set leaf 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || ![sta::is_clock $pin]} {
                continue
            }
            set clock 1
            if {[$iterm isInputSignal]
                    && ([dict exists $sinks [string map {\\ ""} $name]] || [[[$iterm getInst] getMaster] isBlock])} {
                set leaf 1
            }
        }
        if {$clock && !$leaf} {
            lappend trunks [$net getName]
        }
    }
    if {[llength $trunks] == 0} {
        error "clock_trunk: no trunk net in 5_2_route.odb"
    }
    set low [dict keys [low_trunk_of $trunks]]
    set file [open $dir/trunks.txt w]
    puts -nonewline $file [join $low \n]
    close $file
    puts "clock_trunk: after the round after routing, [llength $low] of [llength $trunks] trunk nets below M6\
outside their pin stubs: $low"

    # Guides over the box of each net's pins, 2 um wider, on every signal layer. The global route's
    # guide of the port buffer's net kept it on M6 in the band of the via pads.
    set grow [um_to_dbu 2.0]
    set die [$block getDieArea]
    set file [open $dir/guides.txt w]
    foreach name $low {
        set boxes [pin_windows [find_net $name] $grow]
        set x1 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]])}]
        set y1 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]])}]
        set x2 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]])}]
        set y2 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]])}]
        puts $file "$name\n("
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            puts $file "$x1 $y1 $x2 $y2 $layer"
        }
        puts $file ")"
    }
    close $file
    write_def $dir/from.def
    exit
}

set trunks [read_list $dir/trunks.txt]

if {$step eq "route"} {
    if {[llength $trunks] == 0} {
        close [open $dir/route.def w]
        puts "clock_trunk: after the round after routing, no trunk net to route again"
        exit
    }
    read_block_def $dir/from.def
    set block [ord::get_db_block]
    set held 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[$net getName] in $trunks} {
            odb::dbWire_destroy [$net getWire]
        } else {
            hold_net $net
            incr held
        }
    }
    read_guides $dir/guides.txt
    set windows {}
    foreach name $trunks {
        lappend windows {*}[pin_windows [find_net $name] [um_to_dbu $strap_window_um]]
    }
    close_outside $windows
    apply_clock_layers
    set begin [clock seconds]
    detailed_route -output_drc $dir/route.drc.rpt -droute_end_iter $batch_passes -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set low [low_trunk_of $trunks]
    puts "clock_trunk: after the round after routing, [llength $trunks] trunk nets routed again round $held held\
nets in [expr {[clock seconds] - $begin}] s with $violations violations, [dict size $low] of them below M6 outside\
their pin stubs"
    if {$violations != 0 || [dict size $low] != 0} {
        error "clock_trunk: the trunk nets routed after the round after routing are not clean"
    }
    write_def $dir/route.def
    exit
}

# apply
read_db $start_dir/5_2_route.odb
dict for {name entry} [def_net_entries $dir/route.def $trunks] {
    lay_wire [find_net $name] $entry
}
set low [low_trunk_of $trunks]
if {[dict size $low] != 0} {
    error "clock_trunk: [dict keys $low] still below M6 after laying the rerouted wires"
}
puts "clock_trunk: after the round after routing, [llength $trunks] trunk nets laid again"
write_db $start_dir/5_3_route.odb
