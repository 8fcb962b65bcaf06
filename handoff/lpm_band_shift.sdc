# Copy of constraints/lpm_band_shift.sdc in the hand-off, made by mk/handoff.mk; do not edit.
# lpm_band in mode shift (units ps and fF): scan shift at 100 MHz, scan_en timed as an input.

set shift_period 10000.0

# clk_core
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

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
# Every port gets 30% of the shift period, counted from the mean clock arrival
# at our registers. The -min values carry the hold margin for the clock tree
# that the two levels do not share.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cross_level_hold -35
set tester_share [expr {0.30 * $shift_period}]

set inputs [get_ports {rst_n bc_valid bc_addr* bc_data* xi_valid xi_data* sq_go sq_round* sq_half ro_en ro_addr* scan_en scan_in}]
set_input_delay {*}$core -max $tester_share $inputs
set_input_delay {*}$core -min $cross_level_hold $inputs

set outputs [all_outputs]
set_output_delay {*}$core -max $tester_share $outputs
set_output_delay {*}$core -min $cross_level_hold $outputs
