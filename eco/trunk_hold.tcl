source eco/trunk.tcl

read_design $start_dir/6_final.def
set block [ord::get_db_block]
foreach name [read_list $eco_dir/offenders.txt] {
    set route($name) 1
}
set held 0
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[info exists route([$net getName])]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr cleared
    } else {
        hold_net $net
        incr held
    }
}
if {$cleared != [array size route]} {
    error "clock_trunk: found $cleared of [array size route] nets to route"
}
puts "clock_trunk: $held nets held as special wiring, $cleared nets cleared"
write_db $eco_dir/hold.odb
