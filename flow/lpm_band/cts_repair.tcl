# After the clock tree of lpm_band: SRAM clock pins on the register tree, port budgets against the tree, setup and hold repair, legalization

source [file join [file dirname [info script]] .. common sram_clock.tcl]
source [file join [file dirname [info script]] .. common clock_report.tcl]
source [file join [file dirname [info script]] .. common scan_enable_tree.tcl]

# SRAM clock pins
# Each SRAM clock pin is behind its own clock gate. The gate's clock input
# goes one to three levels above the nearest leaf driver, with a buffer at
# the pin, placed and sized so that the pin is clocked with the flops' mean
# at the slow corner. A feed buffer beside the tap net's driver keeps the
# gate's wire off that net: hung directly, four bank gates on one net put
# the flops of its other branch 20 ps late.
set sram_gates [sram_clock_hang $::lpm_sram_clock_gates BUFx4_ASAP7_75t_L]
sram_clock_balance $sram_gates {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  $::env(CORNERS) clk_core
detailed_placement
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# Port budgets
# The constraints count port delays from the mean clock arrival at the
# registers; read again with the tree built, they take a reference pin.
set ::clock_tree_built 1
source $::env(LPM_BAND_SDC)
estimate_parasitics -placement

# Scan enable
# In shift the flops' SE pins and the gates' test enables need hold against
# scan_en, whose budget is -35 ps like every port's. Func holds scan_en at 0,
# so no repair here sees those paths. Shift runs at 100 MHz, so two delay
# cells at the root of the scan enable tree give the hold, with nanoseconds
# of setup to spare.
scan_enable_delay scan_en HB4xp67_ASAP7_75t_L 2 BUFx8_ASAP7_75t_L

# Repair
# Hold is repaired on the data paths; the tree stays as built. Setup repair
# changes only cells of failing paths: sizing every cell together swapped
# 6,163 cells' threshold voltage for a 0.8 ps miss, which took the SLVT share
# from 4% to 19%.
repair_timing_helper -few_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
