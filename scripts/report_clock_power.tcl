source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_cts.odb"}]
set activity [expr {[info exists ::env(CLOCK_ACTIVITY)] ? $::env(CLOCK_ACTIVITY) : ""}]

proc fail {message} {
    puts "report_clock_power: FAIL $message"
    exit 1
}

if {![file exists $database]} {
    fail "missing $database"
}
if {$activity eq "" || ![file exists $activity]} {
    fail "no activity file; CLOCK_ACTIVITY must name the workload's activity script"
}
read_db $database
set block [ord::get_db_block]
foreach lib $libs(typical) {
    read_liberty $lib
}

# parasitics: a given SPEF, else placement estimates with the flow's layer values
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "spef"
} else {
    foreach {layer rc} $layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
    set_wire_rc -clock -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
    estimate_parasitics -placement
    set parasitics "estimated"
}

set ::clock_tree_built 1
read_sdc constraints/vdp_func.sdc

# workload activity, by pin name
namespace eval ::so {}
source $activity

proc is_buffer {master} {
    set cell [sta::find_liberty_cell [$master getName]]
    return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

# Clock tree cells differ from build to build, so a name in the activity file may belong to another
# cell. Every clock buffer takes the activity of the gate, mux or port at the top of its buffer chain.
proc chain_top {inst} {
    while {1} {
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [$driver getInst]
        if {![is_buffer [$inst getMaster]]} {
            return [string map {\\ "" / .} "[$inst getName]/[[$driver getMTerm] getName]"]
        }
    }
}

set unmatched 0
set clock_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_buffer $master]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set top [chain_top $inst]
    if {![info exists ::so::activity($top)]} {
        incr unmatched
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            sta::set_power_pin_activity [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] \
                {*}$::so::activity($top)
        }
    }
    lappend clock_buffers $inst
}
if {$unmatched > 0} {
    fail "$unmatched clock buffers below a pin without activity"
}

# power by class of the clock network, and the whole block
proc class_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
        return "clock gates"
    }
    if {[string match delaybuf* $name]} {
        return "delay buffers"
    }
    if {[string match clkbuf_macro_* $name]} {
        return "register-file buffers"
    }
    set top [chain_top $inst]
    if {[string match *GCLK $top]} {
        return "buffers below clock gates"
    }
    return "buffers above clock gates"
}

set scene [sta::cmd_scene]
set classes {}
foreach inst [concat $clock_buffers [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $clock_gate_cell ? $inst : [continue]}
}]] {
    set class [class_of $inst]
    lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage
    foreach {key value} [list count 1 internal $internal switching $switching] {
        dict set classes $class $key [expr {([dict exists $classes $class $key] ? [dict get $classes $class $key] : 0) + $value}]
    }
}
puts "report_clock_power: $database, $parasitics parasitics, activity from $activity"
puts [format "  %-28s %6s %10s %10s %10s" class cells internal switching total]
set sum_internal 0.0
set sum_switching 0.0
set sum_count 0
foreach class {"buffers above clock gates" "delay buffers" "register-file buffers" "clock gates" "buffers below clock gates"} {
    if {![dict exists $classes $class]} {
        continue
    }
    set internal [dict get $classes $class internal]
    set switching [dict get $classes $class switching]
    puts [format "  %-28s %6d %8.3f mW %8.3f mW %8.3f mW" $class [dict get $classes $class count] \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {($internal + $switching) * 1e3}]]
    set sum_internal [expr {$sum_internal + $internal}]
    set sum_switching [expr {$sum_switching + $switching}]
    incr sum_count [dict get $classes $class count]
}
puts [format "  %-28s %6d %8.3f mW %8.3f mW %8.3f mW" "clock network" $sum_count \
    [expr {$sum_internal * 1e3}] [expr {$sum_switching * 1e3}] [expr {($sum_internal + $sum_switching) * 1e3}]]
report_power
