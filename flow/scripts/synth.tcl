yosys -import
source flow/config.tcl
file mkdir $build_dir/synth $report_dir

# slow corner libraries, unpacked because abc reads no gzip
set synth_libs {}
foreach lib $libs(slow) {
    if {[file tail $lib] ni [lmap macro $macros {string cat $macro .lib}]} {
        set plain $build_dir/synth/[file tail [string map {.gz ""} $lib]]
        if {[file extension $lib] eq ".gz"} {
            exec gzip -dc $lib > $plain
        } else {
            file copy -force $lib $plain
        }
        lappend synth_libs $plain
    }
}
set seq_lib [lsearch -inline $synth_libs *SEQ_LVT_SS*]
foreach lib $synth_libs {
    read_liberty -lib $lib
}
foreach macro $macros {
    read_liberty -lib $lib_dir/$macro.lib
}

# clock wrappers as kit cells: the gate becomes the kit's ICG with its test enable on SE, and the test
# clock mux a fixed AO22, so that both keep one known structure and name for the clock tree and the constraints
set cell_file $build_dir/synth/vdp_clock_cells.v
set file [open $cell_file w]
puts $file "module vdp_clock_gate (input clk, input enable, input test_enable, output gated_clk);"
puts $file "  $clock_gate_cell u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));"
puts $file "endmodule"
puts $file "module vdp_clock_mux (input select, input clk_one, input clk_zero, output clk_out);"
puts $file "  wire select_n;"
puts $file "  INVx2_ASAP7_75t_L u_select (.A(select), .Y(select_n));"
puts $file "  AO22x2_ASAP7_75t_L u_mux (.A1(clk_one), .A2(select), .B1(clk_zero), .B2(select_n), .Y(clk_out));"
puts $file "endmodule"
close $file
read_verilog $cell_file

set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_files [lsearch -all -inline -not -regexp [lsort [glob $rtl_dir/*.v]] {/vdp_clock_(gate|mux)\.v$}]
read_slang --keep-hierarchy --no-implicit-memories --top $design {*}$rtl_files
hierarchy -check -top $design

# units and synchronisers keep their hierarchy through the generic synthesis, so that register names
# carry the instance path that the scan stitch looks for
set units {vdp_in vdp_pred vdp_train vdp_lfst vdp_window vdp_cmp_array vdp_verdict vdp_seq vdp_out vdp_apb vdp_csr}
set synchronisers {vdp_sync vdp_reset_sync}
tee -q -o $build_dir/synth/modules.txt select -list-mod *
set file [open $build_dir/synth/modules.txt]
set modules [split [string trim [read $file]] \n]
close $file
set sync_list {}
foreach module $modules {
    lassign [split $module \$] type path
    if {$type in $units || $type in $synchronisers} {
        setattr -mod -set keep_hierarchy 1 $module
    }
    if {$type in $synchronisers} {
        lappend sync_list "$type [string range $path [string length $design.] end]"
    }
}
set file [open $build_dir/1_synth_syncs.txt w]
puts $file [join $sync_list \n]
close $file

synth -top $design -flatten -noabc
opt_clean -purge

# register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# The units are flattened ahead of mapping, so that the mapper can take an inverter behind a register
# into the logic of the unit that reads it. The synchronisers stay whole until after mapping: mapped
# with the readies, the reset synchroniser's test bypass took the reset through three more gates to the
# ports, which missed the reset bound.
foreach module $modules {
    if {[lindex [split $module \$] 0] in $units} {
        setattr -mod -unset keep_hierarchy $module
    }
}
flatten
opt_clean -purge

setundef -zero
set file [open $build_dir/synth/abc.constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

# map to LVT only; placement repair swaps critical cells to SLVT, which keeps the SLVT share in hand
# abc finds no inverter or buffer when the INVBUF library comes first, so the kit's order is kept
set liberty_args {}
foreach lib [lsearch -all -inline -not [lsearch -all -inline $synth_libs *_LVT_*] *_SEQ_*] {
    lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps -constr $build_dir/synth/abc.constr {*}$liberty_args {*}$dont_use_args \
    -script "+strash;dch -f;map -B 0.9 {D};topo;stime -c;upsize -c {D};dnsize -c {D}"
opt_clean -purge

# abc puts a buffer where a register output is copied straight into another register; placement
# buffers what needs it, so these go
set file [open $build_dir/synth/remove_buffers.v w]
puts $file "module BUFx2_ASAP7_75t_L (input A, output Y);"
puts $file "  assign Y = A;"
puts $file "endmodule"
close $file
techmap -map $build_dir/synth/remove_buffers.v t:BUFx2_ASAP7_75t_L
opt_clean -purge

setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge

splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_args [concat {*}[lmap lib $synth_libs {list -liberty $lib}]]
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
