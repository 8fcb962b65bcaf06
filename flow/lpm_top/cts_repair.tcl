# After the clock tree of lpm_top: partition clock pins balanced, trunk to the planned arrival, port budgets against the tree, scan_en hold in shift, setup and hold repair, legalization

source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] scan_enable_hold.tcl]

# Clock figures are nominal, as the plan gives them.
set slow [lindex $::env(CORNERS) 0]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [clock_report_sinks clk_core] flops band_pins

# Lockup latches and partition clock pins
lockup_to_band_net $band_pins
band_pin_balance $band_pins $flops \
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  $slow clk_core $::env(LPM_BAND_LIB) $::env(LPM_BAND_PIN_LEAD_PS)

# Trunk
# The DSP's flops are clocked at 595 ps, and the port budgets count from the
# mean arrival at our registers. The tree builder reaches the partition pins
# in about 215 ps, and the ingress paths then missed setup by 80 ps after
# repair.
# Buffers along the trunk in the centre channel bring the latest partition
# pin to LPM_BAND_PIN_TARGET_PS, within the plan's 290 ps up to the pins.
# The trunk is common to every register of the clock, so no path between
# them changes. A buffer adds about 20 to 30 ps, and the tree builder's own
# arrival at the pins varies by 25 ps with the netlist (205 to 238 ps), so
# the chain may hold up to six.
trunk_delay clk_core $band_pins \
  {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} 6 \
  $::env(LPM_BAND_PIN_TARGET_PS) 2.0 $slow clk_core
detailed_placement
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# Port budgets
# The constraints count port delays from the mean clock arrival at the
# registers; read again with the tree built, they take a reference pin.
# Both corners are loaded, and a port has one delay for both. The DSP's
# widening D enters setup only through the ingress inputs' -max and hold
# only through the outputs' -min, so the inputs take D at the slow corner
# and the outputs at the fast one (::dsp_hold_corner). Hold repair at FF
# then meets FF's own D, not the slow corner's larger one.
# At SS the outputs' hold is timed here against FF's smaller D; the stage
# reports time SS in a session of its own, with SS's D.
set ::dsp_hold_corner [lindex $::env(CORNERS) end]
set ::clock_tree_built 1
source $::env(LPM_TOP_SDC)
estimate_parasitics -placement
utl::info FLW 966 [format "port budgets: D %.1f ps on the inputs (%s), %.1f ps on the outputs (%s)" \
  $offset $slow $hold_offset $::dsp_hold_corner]

# Scan enable
# The tree of scan_en is kept as placement buffered it, with a buffer at each
# load that lies far from its driver, since the repairs under func, where
# scan_en is held at 0, would resize or remove its buffers. The margin is
# 40 ps: the estimates put the long nets of the tree up to 30 ps later at FF
# than the extracted layout does.
port_tree_far_loads scan_en 80.0 BUFx4_ASAP7_75t_L
scan_enable_hold scan_en HB4xp67_ASAP7_75t_L 16 40.0 $::env(LPM_TOP_SHIFT_SDC) $::env(LPM_TOP_SDC)

# Repair
# Hold is repaired on the data paths; the tree stays as built.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
