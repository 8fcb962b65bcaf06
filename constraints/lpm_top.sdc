# lpm_top in mode func (units ps and fF). doc/constraints.rst derives the budgets and exceptions.

# One core period, design.json's clk_core period_ns in ps; the port shares and
# the crossings' bounds follow it (tests/checks/test_core_period.py holds the two equal).
set core_period 800.0
set mgmt_period 5000.0

# Clocks
# clk_mgmt is asynchronous to clk_core. The only paths between them are the
# register crossing below, and each has its own exception.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mgmt -period $mgmt_period [get_ports clk_mgmt]
set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_mgmt}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_mgmt}]

# Mode
# Functional mode holds scan shift off, which also holds the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# DSP interface on clk_core
# The chip balances the DSP's flops to 595 ps of insertion at the slow corner.
# Our budgets count from the mean arrival at our own registers, so the launch
# and capture at the DSP lie later by the difference D. At another corner the
# chip's tree is faster in the same proportion as ours, so D scales with our
# own insertion there: D = own * (595 / own_slow - 1). own_slow is measured on
# the routed top and kept in a generated file beside this one. Before the tree
# ideal clocks read 0, and the plan's insertion stands in for both.
# D widens setup only through the inputs' -max and hold only through the
# outputs' -min. offset is D on the inputs, hold_offset on the outputs; they
# differ only where ::dsp_hold_corner names a corner (see below).
set dsp_insertion 595.0
set planned_insertion 540.0
set offset [expr {$dsp_insertion - $planned_insertion}]
set hold_offset $offset
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  # With several corners loaded, as in the flow, the slow one gives the figure.
  # A scene is a name in some timers and an object with a name in others.
  set slow_scene ""
  set scene_names {}
  foreach scene [sta::scenes] {
    if {[catch {$scene name} name]} {
      set name $scene
    }
    lappend scene_names $name
    if {[regexp -nocase {slow|ss|wc} $name]} {
      set slow_scene $name
    }
  }
  set own_insertion [mean_clock_arrival clk_core $slow_scene]
  if {$own_insertion > 0.0 && $slow_scene ne ""} {
    set offset [expr {$dsp_insertion - $own_insertion}]
  } elseif {$own_insertion > 0.0} {
    set insertion_file constraints/lpm_top_insertion.tcl
    if {![file exists $insertion_file]} {
      error "$insertion_file is missing: it gives the slow corner's insertion for D"
    }
    source $insertion_file
    set offset [expr {$own_insertion * ($dsp_insertion / $slow_corner_insertion - 1.0)}]
  }
  set hold_offset $offset
  # Hold side at a named corner
  # OpenSTA keeps one delay a port for all corners. With the slow corner
  # loaded beside the one that ::dsp_hold_corner names, as in the flow's
  # repairs, the outputs' -min takes D at the named corner from its own
  # insertion and the slow insertion of this session. The generated file is
  # not read here: the repairs would then follow the file, and the routed
  # insertion that the file records would move with each build. Unset or
  # empty, or naming a corner not loaded, nothing changes; sign-off loads one
  # corner a session and sets none.
  if {[info exists ::dsp_hold_corner] && $::dsp_hold_corner in $scene_names
      && $::dsp_hold_corner ne $slow_scene && $slow_scene ne "" && $own_insertion > 0.0} {
    set hold_insertion [mean_clock_arrival clk_core $::dsp_hold_corner]
    set hold_offset [expr {$hold_insertion * ($dsp_insertion / $own_insertion - 1.0)}]
  }
}
set core [at_mean_arrival clk_core]

set ingress [get_ports {ig_valid ig_sof ig_data*}]
set_input_delay {*}$core -max [expr {340.0 + $offset}] $ingress
set_input_delay {*}$core -min 0 $ingress

set to_dsp [get_ports {ig_ready snap_req}]
set_output_delay {*}$core -max 385.0 $to_dsp
set_output_delay {*}$core -min [expr {0.0 - $hold_offset}] $to_dsp

# Register port on clk_mgmt
set mgmt [at_mean_arrival clk_mgmt]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$mgmt -max 2500.0 $register_inputs
set_input_delay {*}$mgmt -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$mgmt -max 2500.0 $register_outputs
set_output_delay {*}$mgmt -min 0 $register_outputs

# Scan chains
# Chains 0 to 7 run on clk_core and chain 8 on clk_mgmt. The tester reads the
# chains only in shift, whose file gives them the tester's budget. Here they
# keep 10% of their clock's period outside, since the last partition flop's
# path crosses the spine to the south pins.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.10 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.10 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$mgmt -max [expr {0.10 * $mgmt_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$mgmt -max [expr {0.10 * $mgmt_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[8]}]

# Register crossing, clk_mgmt to clk_core
set request_launch [get_cells {u_mgmt_if.req_flag_q* u_mgmt_if.hold_we_q* u_mgmt_if.hold_addr_q* u_mgmt_if.hold_wdata_q*}]
set request_capture [get_cells {u_regs.u_req_sync.meta_q* u_regs.acc_we_q* u_regs.acc_addr_q* u_regs.acc_wdata_q*}]
# The request flag enters a two-flop synchronizer, and the held request is copied only after the flag has crossed. Bound each path to one core period.
set_max_delay $core_period -ignore_clock_latency -from $request_launch -to $request_capture
# The same paths have no hold check: the clocks keep no phase, and the held request is stable while it is copied.
set_false_path -hold -from $request_launch -to $request_capture

# Register crossing, clk_core to clk_mgmt
set answer_launch [get_cells {u_regs.ack_flag_q* u_regs.alive_q* u_regs.rdata_q*}]
set answer_capture [get_cells {u_mgmt_if.u_ack_sync.meta_q* u_mgmt_if.u_ready_sync.meta_q* u_mgmt_if.rdata_q*}]
# The acknowledge and ready flags enter two-flop synchronizers, and the held read data is sampled only after the acknowledge has crossed. Bound each path to one core period.
set_max_delay $core_period -ignore_clock_latency -from $answer_launch -to $answer_capture
# The same paths have no hold check: the clocks keep no phase, and the read data is stable while it is sampled.
set_false_path -hold -from $answer_launch -to $answer_capture

# Reset pin
set reset_capture [get_cells {u_rst_sync.u_core_sync.* u_rst_sync.u_mgmt_sync.*}]
# rst_n is asynchronous at the pin and clears only the two reset synchronizers. Bound its recovery paths to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_capture
# Removal is not checked: the synchronizers release on their own clock edges, two flops after the pin.
set_false_path -hold -from [get_ports rst_n] -to $reset_capture
