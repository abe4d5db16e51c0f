# a database in which one leaf buffer of the core clock gets six buffers ahead of it, which makes its
# registers about 100 ps late; check_skew.tcl must fail it
source flow/config.tcl

set source [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set target $build_dir/cases/skew_late_leaf.odb
read_db $source
set block [ord::get_db_block]

# the first leaf buffer of clk by name; the balancing after the tree can remove any one of them
set leaves [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match clkbuf_leaf_*_clk [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $leaves] == 0} {
    error "case: no leaf buffer of clk in $source"
}
set leaf [$block findInst [lindex $leaves 0]]
set input [$leaf findITerm A]
set net [$input getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$leaf getLocation] x y
for {set i 0} {$i < 6} {incr i} {
    set buffer [odb::dbInst_create $block $master case_delay_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block case_delay_net_$i]
    [$buffer findITerm Y] connect $net
}
$input disconnect
$input connect $net
puts "case: six BUFx2 ahead of [$leaf getName]"

file mkdir [file dirname $target]
write_db $target
