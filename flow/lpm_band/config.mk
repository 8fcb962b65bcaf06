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
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* \
                                 DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* SDFL* \
                                 DFF*_R DFF*_SL SDF*_R SDF*_SL
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_L

# Floorplan
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(LPM_BAND_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LPM_BAND_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LPM_BAND_FLOW)/pin_place.tcl
export PDN_TCL = $(LPM_BAND_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LPM_BAND_FLOW)/first_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LPM_BAND_FLOW)/global_place.tcl
