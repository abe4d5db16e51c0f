source flow/scripts/trunk.tcl
source eco/trunk_fixes.tcl
source flow/scripts/trunk_refixes.tcl

# the routed block
# The global route's database with every trunk net laid as the trunk stages left it and every signal
# net from the signal session, so that the final pass starts from the flow's own database.
read_db $start_dir/5_1_grt.odb
set block [ord::get_db_block]
set trunks 0
dict for {name entry} [trunk_entries] {
    lay_wire [find_net $name] $entry
    set trunk($name) 1
    incr trunks
}
set signals 0
set unrouted 0
dict for {name entry} [def_net_entries $eco_dir/signal.def *] {
    if {[info exists trunk($name)]} {
        continue
    }
    if {[llength [wire_paths $name $entry]] == 0} {
        incr unrouted
        continue
    }
    lay_wire [find_net $name] $entry
    incr signals
}
set file [open $eco_dir/signal.txt]
set violations [lindex [read $file] 1]
close $file
puts "clock_trunk: $trunks trunk nets and $signals signal nets laid, $unrouted nets without wiring,\
$violations violations left by the signal session"
write_db $eco_dir/apply.odb
write_def $eco_dir/apply.def
