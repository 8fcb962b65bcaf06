# lpm_band in mode func (units ps and fF). doc/constraints.rst derives the budgets.

# One core period, design.json's clk_core period_ns in ps; every figure that is
# a share of it follows it (tests/checks/test_core_period.py holds the two equal).
set core_period 800.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Mode
# Functional mode holds scan shift off, which also holds the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays and checks carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Port budgets
# Every port is registered on both sides. Each delay is the top's share of the
# period, counted from the mean clock arrival at our registers. The -min values
# carry the hold margin for the clock tree that the two levels do not share.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cross_level_hold -35

# Broadcast, crossbar input, commands and reset
set near_inputs [get_ports {bc_valid bc_addr* bc_data* xi_valid xi_data* sq_go sq_round* sq_half rst_n}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $near_inputs
set_input_delay {*}$core -min $cross_level_hold $near_inputs

# Readout requests
set readout_inputs [get_ports {ro_en ro_addr*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $readout_inputs
set_input_delay {*}$core -min $cross_level_hold $readout_inputs

# Crossbar output and readout data
set spine_outputs [get_ports {xo_valid xo_data* ro_valid ro_data*}]
set_output_delay {*}$core -max [expr {0.65 * $core_period}] $spine_outputs
set_output_delay {*}$core -min $cross_level_hold $spine_outputs

# Round status
set status_outputs [get_ports {sq_done sq_err}]
set_output_delay {*}$core -max [expr {0.60 * $core_period}] $status_outputs
set_output_delay {*}$core -min $cross_level_hold $status_outputs

# Scan chain
# The chain ends cross the spine to the top's south pins, up to 240 um away, so
# the top keeps half the period for them.
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports scan_in]
set_input_delay {*}$core -min $cross_level_hold [get_ports scan_in]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports scan_out]
set_output_delay {*}$core -min $cross_level_hold [get_ports scan_out]
