# ECO stage 3: fills the rows of eco_2_route.odb and joins the supplies; writes 6_1_fill.odb of the ECO variant, for the flow's final report and GDS

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] cell_guard.tcl]

load_design eco_2_route.odb eco_0_base.sdc

# The base's fillers stay where they are. A gap would hold a new filler,
# which the guard below counts as an added cell.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

eco_check_cells $::env(RESULTS_DIR)/eco_cells.txt fill [string trim [exec cat $::env(RESULTS_DIR)/eco_sized.txt]]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
