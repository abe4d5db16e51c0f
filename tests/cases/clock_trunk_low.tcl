# a routed database in which one clock trunk net gains a 20 um run on M4 away from its pins;
# check_clock_layers.tcl must fail it
source flow/config.tcl

set source [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set target $build_dir/cases/clock_trunk_low.odb
read_db $source
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the first net that CTS named as a tree level drives only buffers, so it is a trunk net
set net ""
foreach candidate [$block getNets] {
    if {[string match clknet_0_* [$candidate getName]] && [$candidate getWire] ne "NULL"} {
        set net $candidate
        break
    }
}
if {$net eq ""} {
    error "case: no routed clknet_0_* net in $source"
}

# the run starts on the driver's output pin and leaves the pin's stub reach after a micron
set box [[$net getFirstOutput] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20000}] $y
$encoder end
puts "case: [$net getName] gains a 20 um M4 wire at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"

file mkdir [file dirname $target]
write_db $target
