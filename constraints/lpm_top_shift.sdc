# lpm_top in mode shift (units ps and fF): scan shift at 100 MHz on both clocks, scan_en timed as an input.

set shift_period 10000.0
# One core period in func, design.json's clk_core period_ns in ps: the
# crossings keep the func bound, since the limits' max_delay_ns binds every
# mode (tests/checks/test_core_period.py holds the two equal).
set core_period 800.0

# Clocks
# Both clocks come from the tester at the shift period. The register crossing
# keeps the same exceptions as in func, since no mode checks its hold.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_mgmt -period $shift_period [get_ports clk_mgmt]
set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_mgmt}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_mgmt}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
# Every port gets 30% of the shift period, counted from the mean clock arrival
# at the registers of its own clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set mgmt [at_mean_arrival clk_mgmt]
set tester_share [expr {0.30 * $shift_period}]

set core_inputs [get_ports {ig_valid ig_sof ig_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $tester_share $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {ig_ready snap_req scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max $tester_share $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set mgmt_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[8]}]
set_input_delay {*}$mgmt -max $tester_share $mgmt_inputs
set_input_delay {*}$mgmt -min 0 $mgmt_inputs

set mgmt_outputs [get_ports {reg_ack reg_rdata* scan_out[8]}]
set_output_delay {*}$mgmt -max $tester_share $mgmt_outputs
set_output_delay {*}$mgmt -min 0 $mgmt_outputs

# scan_en reaches the flops and clock gates of both clocks.
set_input_delay {*}$core -max $tester_share [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$mgmt -max $tester_share -add_delay [get_ports scan_en]
set_input_delay {*}$mgmt -min 0 -add_delay [get_ports scan_en]

# Register crossing, clk_mgmt to clk_core
set request_launch [get_cells {u_mgmt_if.req_flag_q* u_mgmt_if.hold_we_q* u_mgmt_if.hold_addr_q* u_mgmt_if.hold_wdata_q*}]
set request_capture [get_cells {u_regs.u_req_sync.meta_q* u_regs.acc_we_q* u_regs.acc_addr_q* u_regs.acc_wdata_q*}]
# The request flag enters a two-flop synchronizer, and the held request is copied only after the flag has crossed. Bound each path to one core period.
set_max_delay $core_period -ignore_clock_latency -from $request_launch -to $request_capture
# The same paths have no hold check: capture pulses one clock at a time, and the held request is stable while it is copied.
set_false_path -hold -from $request_launch -to $request_capture

# Register crossing, clk_core to clk_mgmt
set answer_launch [get_cells {u_regs.ack_flag_q* u_regs.alive_q* u_regs.rdata_q*}]
set answer_capture [get_cells {u_mgmt_if.u_ack_sync.meta_q* u_mgmt_if.u_ready_sync.meta_q* u_mgmt_if.rdata_q*}]
# The acknowledge and ready flags enter two-flop synchronizers, and the held read data is sampled only after the acknowledge has crossed. Bound each path to one core period.
set_max_delay $core_period -ignore_clock_latency -from $answer_launch -to $answer_capture
# The same paths have no hold check: capture pulses one clock at a time, and the read data is stable while it is sampled.
set_false_path -hold -from $answer_launch -to $answer_capture

# Reset pin
set reset_capture [get_cells {u_rst_sync.u_core_sync.* u_rst_sync.u_mgmt_sync.*}]
# rst_n is asynchronous at the pin and clears only the two reset synchronizers. Bound its recovery paths to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_capture
# Removal is not checked: the synchronizers release on their own clock edges, two flops after the pin.
set_false_path -hold -from [get_ports rst_n] -to $reset_capture
