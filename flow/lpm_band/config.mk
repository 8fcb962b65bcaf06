# OpenROAD-flow-scripts settings of the partition lpm_band

export DESIGN_NAME = lpm_band
export DESIGN_NICKNAME = lpm_band
export PLATFORM = asap7

LPM_BAND_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))

# Netlist and constraints
# Synthesis runs apart. The make call gives SYNTH_NETLIST_FILES, SDC_FILE and
# LPM_OUTLINE, the outline that is sized from the netlist.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
include $(LPM_OUTLINE)

# Libraries
# Slow corner, three flavours; the first gives the flops, ties and taps.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Scan flops stay of the first flavour, and flops without a scan twin and
# latches are never used. The platform sets this list after this file, so it
# is overridden here.
#
# From the clock tree on (the back end's make call sets LPM_HOLD_DELAY_CELLS
# to 1), the delay cells HB1xp67 to HB4xp67 are freed for hold repair:
# HB4xp67 gives about 29 ps at FF on 0.10 um2, where BUFx2 gives 11 ps on
# 0.07 um2. The stages before keep the platform's bar on all *xp* cells, with
# which they were tuned.
LPM_BARRED_CELLS := *x1p*_ASAP7* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* SDFL* \
                    DFF*_R DFF*_SL SDF*_R SDF*_SL
ifeq ($(LPM_HOLD_DELAY_CELLS),1)
override export DONT_USE_CELLS = $(LPM_BARRED_CELLS) A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* \
                                 MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
else
override export DONT_USE_CELLS = $(LPM_BARRED_CELLS) *xp*_ASAP7*
endif
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_L

# Floorplan
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(LPM_BAND_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LPM_BAND_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LPM_BAND_FLOW)/pin_place.tcl
export PDN_TCL = $(LPM_BAND_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LPM_BAND_FLOW)/spare_cells.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LPM_BAND_FLOW)/first_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LPM_BAND_FLOW)/global_place.tcl

# Corners
# From the clock tree on, setup is timed at SS and hold at SS and FF. The
# SRAMs have one typical view, which serves both corners under the
# constraints' 10% derate. The typical list serves the typical timing view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repair margins, in ps
# Hold inside a partition reads 4 to 6 ps worse in flat timing of both
# levels than in the partition alone, so the partition keeps 5 ps after
# routing. From the global routes to the extracted layout, hold at FF fell
# by 4 to 10 ps, so the repairs before routing aim at 10 and the one after
# it (route_repair.tcl) at 5.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Clock tree
# The tree's own timing repair is skipped: the hook repairs once the port
# budgets follow the tree. The make call gives LPM_BAND_SDC, and
# LPM_BAND_SHIFT_SDC for the stage reports' hold in shift.
export LPM_BAND_SDC ?= $(LPM_BAND_FLOW)/../../constraints/lpm_band.sdc
export LPM_BAND_SHIFT_SDC ?= $(LPM_BAND_FLOW)/../../constraints/lpm_band_shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LPM_BAND_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(LPM_BAND_FLOW)/cts_repair.tcl
# A skew limit of 30 ps left 31 to 41 ps between the flops; 20 leaves about 15.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -max_skew 20

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(LPM_BAND_FLOW)/route_repair.tcl

# GDS
# The accumulator banks' view is a model without layout.
export GDS_ALLOW_EMPTY = fake.*
