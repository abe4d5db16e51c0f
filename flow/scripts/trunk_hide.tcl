source flow/scripts/trunk.tcl

# the batches' start
# A DEF copy of the global route with every signal net but the trunk made special. Those nets have no
# wiring yet, so the router leaves them and sees only their pins. A session read from the .odb with
# hidden nets stopped on DRT-0300 after its last pass in route-5's trunk-windows run.
read_block_def $eco_dir/5_1_grt.def
set block [ord::get_db_block]
foreach name [read_list $eco_dir/trunk_nets.txt] {
    set trunk($name) 1
}
set hidden 0
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        error "clock_trunk: [$net getName] is routed in the global route's DEF"
    }
    if {[info exists trunk([$net getName])]} {
        incr trunks
    } else {
        $net setSpecial
        incr hidden
    }
}
if {$trunks != [array size trunk]} {
    error "clock_trunk: found $trunks of [array size trunk] trunk nets"
}
puts "clock_trunk: $hidden signal nets hidden, $trunks trunk nets to route"
write_db $eco_dir/hold.odb
