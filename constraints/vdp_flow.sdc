if {![info exists vdp_mode]} {
    set vdp_mode flow
}
set shift [expr {$vdp_mode eq "shift"}]

# clocks
create_clock -name clk -period [expr {$shift ? 10000 : 1250}] [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -setup 250 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk apb_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# modes
# the flow leaves both test controls free, so that the shift paths get hold repair as well
# the timer's clock network ignores case analysis, so in each mode the test clock mux input that
# test_mode deselects is also cut; otherwise the apb registers count two clocks
if {$vdp_mode eq "func"} {
    # functional operation holds both test controls low
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # clk is deselected at the test clock mux
    set_disable_timing -from A1 -to Y [get_cells u_apb_clock.u_mux]
}
if {$shift} {
    # scan shift, with every scan flop on clk through the test clock mux
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    # apb_clk is deselected at the test clock mux
    set_disable_timing -from B1 -to Y [get_cells u_apb_clock.u_mux]
    # both resets stay released while the chains shift; the reset synchronisers are not on the chains
    set_case_analysis 1 [get_ports {rst_n apb_rst_n}]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# variation; the register-file macros have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

if {$shift} {
    # every port in shift
    set ports [all_inputs -no_clocks]
    set_input_delay {*}$core -max 4000 $ports
    set_input_delay {*}$core -min 0 $ports
    set_output_delay {*}$core -max 4000 [all_outputs]
    set_output_delay {*}$core -min 0 [all_outputs]
} else {
    # agu
    set ports [get_ports agu_* -filter "direction == input"]
    set_input_delay {*}$core -max 500 $ports
    set_input_delay {*}$core -min 0 $ports
    set_output_delay {*}$core -max 500 [get_ports agu_ready]
    set_output_delay {*}$core -min 0 [get_ports agu_ready]

    # lsu issue and replay
    set ports [get_ports {lsu_iss_ready lsu_rpl_ready}]
    set_input_delay {*}$core -max 560 $ports
    set_input_delay {*}$core -min 0 $ports
    set ports [get_ports {lsu_iss_* lsu_rpl_*} -filter "direction == output"]
    set_output_delay {*}$core -max 560 $ports
    set_output_delay {*}$core -min 0 $ports

    # lsu commit and violation
    set ports [get_ports {lsu_cmt_* lsu_vio_*} -filter "direction == input"]
    set_input_delay {*}$core -max 625 $ports
    set_input_delay {*}$core -min 0 $ports
    set ports [get_ports {lsu_cmt_ready lsu_vio_ready}]
    set_output_delay {*}$core -max 625 $ports
    set_output_delay {*}$core -min 0 $ports

    # lsu squash and test
    set ports [get_ports {lsu_sqh_* scan_in* scan_en test_mode} -filter "direction == input"]
    set_input_delay {*}$core -max 500 $ports
    set_input_delay {*}$core -min 0 $ports
    set ports [get_ports {lsu_sqh_ready scan_out*}]
    set_output_delay {*}$core -max 500 $ports
    set_output_delay {*}$core -min 0 $ports

    # apb
    set ports [get_ports apb_p* -filter "direction == input"]
    set_input_delay {*}$apb -max 4000 $ports
    set_input_delay {*}$apb -min 0 $ports
    set ports [get_ports apb_p* -filter "direction == output"]
    set_output_delay {*}$apb -max 4000 $ports
    set_output_delay {*}$apb -min 0 $ports

    # Resets are asynchronous, and their delay ties them to a clock for the bounds below. rst_n takes clk without
    # a reference register, because its bound ignores clock latency and would otherwise lose the mean insertion
    # delay (377 ps at SS). apb_rst_n gets the default port budget, because it is also timed against apb_clk.
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_input_delay {*}$apb -max 500 [get_ports apb_rst_n]
    set_input_delay {*}$apb -min 0 [get_ports apb_rst_n]
}

# the clocks are asynchronous; every crossing goes through vdp_sync or carries data that the four-phase
# handshake holds for several cycles, so its wire is bounded to one core period and its hold check dropped
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Each reset asserts asynchronously. It clears its synchroniser, and from the synchroniser's output, or its
# bypass in test mode, it pulls the domain's readies and valids low and reaches the logic's synchronous reset.
# The timer leaves out a flop's clear-to-output arc unless told, and in functional mode that arc is the only
# way from the port to the readies, so it is turned on here.
set sta_preset_clear_arcs_enabled 1

# rst_n is bounded to one core period, output budgets included, so that every core ready and valid is low at
# the receiver by the first edge a period after rst_n falls; the hold check is dropped because the port has no clock
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n is bounded to one core period into the registers, with the same reason for dropping hold. To apb_pready
# and apb_pslverr it is timed as a port of apb_clk, setup and hold, so they are low at the receiver by the first
# apb_clk edge a period after apb_rst_n falls; against their 4 ns output budget no bound of one core period
# could be met.
set_max_delay 1250 -ignore_clock_latency -from [get_ports apb_rst_n] -to [all_registers]
set_false_path -hold -from [get_ports apb_rst_n] -to [all_registers]

if {$vdp_mode eq "flow"} {
    # the test controls are held by case analysis in both modes and change only around shift, whose clock
    # is eight core periods; in the flow, where they are free, they get those eight periods
    set_multicycle_path 8 -setup -from [get_ports {scan_en test_mode}]
    set_multicycle_path 7 -hold -from [get_ports {scan_en test_mode}]

    # with test_mode free the apb registers also see clk through the test clock mux; their ports meet clk only
    # there, in shift, where the shift constraints time them against clk from its mean arrival. Their inputs
    # get that clk delay for hold as well, so that hold repair covers shift, and only their setup is cut.
    set ports [get_ports apb_p* -filter "direction == input"]
    set_input_delay {*}$core -min 0 -add_delay $ports
    set_false_path -setup -from $ports -to [get_clocks clk]
    set_false_path -from [get_clocks clk] -to [get_ports apb_p* -filter "direction == output"]
}

# read_sdc runs at global level, so the mode must not outlive this file
unset vdp_mode shift core apb ports
