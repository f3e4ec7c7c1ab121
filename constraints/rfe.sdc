# mode from sign-off (func or shift); the flow itself runs with scan_en free
set rfe_mode flow
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
    set rfe_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set rfe_mode $::env(SIGNOFF_MODE)
}
if {$rfe_mode ni {flow func shift}} {
    error "rfe.sdc: unknown mode $rfe_mode"
}

# clocks
if {$rfe_mode eq "shift"} {
    set core_period 50.0
} else {
    set core_period 8.68
}
set reg_period 50.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test mode pins: test_mode is static and changes only between tests, so the flow holds it at 0 as
# functional mode does; otherwise its paths into clk_reg registers would count as crossings
if {$rfe_mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}
# test mode pins: functional mode holds the scan muxes, clock gate test enables and reset bypasses off
if {$rfe_mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
# test mode pins: shift mode selects the scan path, opens every clock gate and bypasses the reset synchronizers
if {$rfe_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# port electricals
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {vid_valid vid_data[*] vid_last}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# link budgets; in shift mode every port of the tester takes 40% of the shift period
if {$rfe_mode eq "shift"} {
    set cmd_budget [expr {0.4 * $core_period}]
    set vid_budget [expr {0.4 * $core_period}]
} else {
    set cmd_budget 3.5
    set vid_budget 4.3
}

# output hold against the neighbours, whose trees may reach 3.0 ns at the slow corner, later than
# this block's register mean. The flow's own mode repairs these outputs' hold against a capture
# 0.3 ns later than the link budgets count it, because the budgets count from the reference
# register's early arrival at the fast corner; sign-off's modes keep the budgets as the interface
# gives them.
if {$rfe_mode eq "flow"} {
    set link_hold_min -0.3
} else {
    set link_hold_min 0.0
}
# input setup against the same neighbours' trees: their launch at 3.0 ns comes up to 0.36 ns after
# this block's register mean at the slow corner, so the flow's own mode times the inputs' setup
# against a launch 0.4 ns later than the link budgets count it. Hold repair then leaves a delay off
# an input net whose other loads, such as a clock gate's enable, lack the setup slack for it.
if {$rfe_mode eq "flow"} {
    set link_setup_extra 0.4
} else {
    set link_setup_extra 0.0
}

# command link, west
set cmd_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_outside -min 0.0 $cmd_inputs
set_input_delay {*}$core_outside -max [expr {$cmd_budget + $link_setup_extra}] $cmd_inputs
set_output_delay {*}$core_outside -min $link_hold_min [get_ports cmd_ready]
set_output_delay {*}$core_outside -max $cmd_budget [get_ports cmd_ready]

# video link, east
set vid_outputs [get_ports {vid_valid vid_data[*] vid_last}]
set_input_delay {*}$core_outside -min 0.0 [get_ports vid_ready]
set_input_delay {*}$core_outside -max [expr {$vid_budget + $link_setup_extra}] [get_ports vid_ready]
set_output_delay {*}$core_outside -min $link_hold_min $vid_outputs
set_output_delay {*}$core_outside -max $vid_budget $vid_outputs

# register port, west, on clk_reg
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack reg_irq}]
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_input_delay {*}$reg_outside -max 20.0 $reg_inputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs
set_output_delay {*}$reg_outside -max 20.0 $reg_outputs

# test ports, west: chains 0 to 7 run on clk_core and chain 8 on clk_reg, each at 40% of its clock
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_test_budget [expr {0.4 * $core_period}]
set reg_test_budget [expr {0.4 * $reg_period}]
set_input_delay {*}$core_outside -min 0.0 $scan_core_inputs
set_input_delay {*}$core_outside -max $core_test_budget $scan_core_inputs
set_output_delay {*}$core_outside -min 0.0 $scan_core_outputs
set_output_delay {*}$core_outside -max $core_test_budget $scan_core_outputs
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -max $reg_test_budget [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -max $reg_test_budget [get_ports {scan_out[8]}]

# scan enable and test mode come from the tester on the clk_core side; their paths into clk_reg
# registers fall under the crossing bound below
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$core_outside -max $core_test_budget $test_controls

# clock domain crossings
# clk_reg and clk_core are asynchronous. Every crossing is a two-flop synchronizer or a payload register
# that is held stable until a synchronized handshake qualifies it, so each path is bounded to one
# clk_core period of wire and logic delay, and hold between the clocks is not checked.
set crossing_bound 8.68
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# asynchronous resets
# rst_core_n and rst_reg_n are asserted asynchronously and released through a synchronizer in their own
# domain (bypassed in test mode), so they carry no input delay. Their paths are bounded to one clk_core
# period instead, and removal is not checked because the release is synchronized.
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set_max_delay 8.68 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
# rst_core_n is also data to the register side's synchronizer. The zero input delay on clk_reg only
# gives that path a start, so that the bound above applies to it.
set_input_delay 0.0 -clock clk_reg [get_ports rst_core_n]
