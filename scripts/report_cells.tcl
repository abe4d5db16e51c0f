source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
if {![file exists $database]} {
    puts "report_cells: FAIL missing $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# power by instance from sign-off's power check (its instances.tsv), when POWER_TABLE names one
set power [dict create]
if {[info exists ::env(POWER_TABLE)]} {
    if {![file exists $::env(POWER_TABLE)]} {
        puts "report_cells: FAIL missing $::env(POWER_TABLE)"
        exit 1
    }
    set file [open $::env(POWER_TABLE)]
    gets $file header
    if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
        puts "report_cells: FAIL unexpected header in $::env(POWER_TABLE): $header"
        exit 1
    }
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        dict set power [lindex $fields 0] [lindex $fields end]
    }
    close $file
}

# one class per placed instance, from its master and the name that the flow's step gave it
set order {macros "scan flops" "other flops" "clock gates" "tap cells" "fill cells" "clock tree buffers"
    "hold buffers" "repair buffers" "inverters" "other logic"}
set counts [dict create]
set areas [dict create]
set powers [dict create]
foreach class $order {
    dict set counts $class 0
    dict set areas $class 0.0
    dict set powers $class 0.0
}
set missing 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        set class macros
    } elseif {$cell eq $scan_flop_cell} {
        set class "scan flops"
    } elseif {$cell eq $clock_gate_cell} {
        set class "clock gates"
    } elseif {[$master isSequential]} {
        set class "other flops"
    } elseif {[string match TAPCELL* $cell]} {
        set class "tap cells"
    } elseif {[string match FILLER* $cell] || [string match DECAP* $cell]} {
        set class "fill cells"
    } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
        set class "clock tree buffers"
    } elseif {[string match hold* $name]} {
        set class "hold buffers"
    } elseif {[string match BUF* $cell]} {
        set class "repair buffers"
    } elseif {[string match INV* $cell]} {
        set class "inverters"
    } else {
        set class "other logic"
    }
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict size $power] > 0} {
        set key [string map {\\ ""} $name]
        if {[dict exists $power $key]} {
            dict set powers $class [expr {[dict get $powers $class] + [dict get $power $key]}]
        } elseif {$class ne "fill cells"} {
            incr missing
        }
    }
}
if {$missing > 0} {
    puts "report_cells: FAIL $missing instances have no line in $::env(POWER_TABLE)"
    exit 1
}
set placed 0
foreach class $order {
    if {$class ni {"fill cells"}} {
        incr placed [dict get $counts $class]
    }
}
puts "report_cells: $placed placed instances without fill in $database"
puts [format "  %-20s %7s %10s %10s" class count "area um2" "power mW"]
foreach class $order {
    set class_power [expr {[dict size $power] > 0 ? [format %.3f [expr {[dict get $powers $class] * 1e3}]] : "-"}]
    puts [format "  %-20s %7d %10.1f %10s" $class [dict get $counts $class] [dict get $areas $class] $class_power]
}
