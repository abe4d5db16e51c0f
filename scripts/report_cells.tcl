source flow/config.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
if {![file exists $database]} {
    puts "report_cells: FAIL missing $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# one class per placed instance, from its master and the name that the flow's step gave it
set order {macros "scan flops" "other flops" "clock gates" "tap cells" "fill cells" "clock tree buffers"
    "hold buffers" "repair buffers" "inverters" "other logic"}
set counts [dict create]
set areas [dict create]
foreach class $order {
    dict set counts $class 0
    dict set areas $class 0.0
}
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
}
set placed 0
foreach class $order {
    if {$class ni {"fill cells"}} {
        incr placed [dict get $counts $class]
    }
}
puts "report_cells: $placed placed instances without fill in $database"
puts [format "  %-20s %7s %10s" class count "area um2"]
foreach class $order {
    puts [format "  %-20s %7d %10.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
