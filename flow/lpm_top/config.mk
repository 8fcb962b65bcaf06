# Layout settings of the top lpm_top, by stage

export DESIGN_NAME = lpm_top
export DESIGN_NICKNAME = lpm_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# Inputs
# The netlist and the SDC are written by the synthesis step of mk/flow_top.mk.
export SYNTH_NETLIST_FILES ?= $(TOP_ROOT)/build/lpm_top/synth/lpm_top.v
export SDC_FILE ?= $(TOP_ROOT)/build/lpm_top/synth/lpm_top.sdc

# Partition abstract
LPM_BAND_LEF ?= $(TOP_ROOT)/build/lpm_band/lpm_band.lef
LPM_BAND_LIB ?= $(TOP_ROOT)/build/lpm_band/lpm_band_ss.lib
export ADDITIONAL_LEFS += $(LPM_BAND_LEF)
export ADDITIONAL_LIBS += $(LPM_BAND_LIB)

# Corner and cells
# Slow corner and the three flavours of synthesis; the first gives the flops,
# ties, taps and fill. Scan flops stay of the first flavour, and flops without a
# scan twin are never used. The platform sets this list after this file, so it
# is overridden here.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* \
                                 DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* SDFL* \
                                 DFF*_R DFF*_SL SDF*_R SDF*_SL

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export LPM_CHANNEL_UM = 10.8
export LPM_SPINE_UM = 40.5

# Scan flops in place of plain flops, and the readout chain, before the
# partitions are placed
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl

# Partitions
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The rows' halo already keeps cells off the partitions' pins, so the placer
# adds no halo of its own.
export MACRO_PLACE_HALO = 0 0

# Taps and power grid
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/spare_cells.tcl
export LPM_BUMP_PITCH_UM = 40
export LPM_BUMP_PAD_UM = 16

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement
# The chains are stitched by the locations of the first placement. The
# registers in front of the partitions' inputs are held beside those pins
# through both placements, so that the chains join them where they stand.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_chains.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/after_global_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The readout packed to about 55% at a density of 0.60, and the global
# routes then crossed it 1 to 2 tracks over the adjusted capacity on about 50
# gcell edges. The spine is about a fifth full, so a lower density costs no
# room. At 0.50, with the held crossbar logic and the readout chain, 1 to 6
# edges stayed a track over on four placement seeds; at 0.40, 0 to 3.
export PLACE_DENSITY = 0.40
# The placer swells cells until the global routes fill the derated tracks
# (demand over capacity 1.0); the tree, the repairs and the hold buffers add
# wires after it. At 1.0 the spine's readout ended global routing 10 to 28
# tracks over on M2, M4 and M6, a track or two on each edge, at spots that
# moved from run to run; at 0.9 and 0.85, 3 tracks on 3 edges. At 0.8,
# once the crossbar windows' cells stayed put, 1 to 3 edges stayed over on
# three of six placement seeds; at 0.7 on one of seven (top-route-6).
# The placer aims at 0.7.
# LPM_PLACE_SEED is the placer's seed (-random_seed, default 1); OR_SEED
# reaches detailed routing alone. mk/seeds_top.mk builds other seeds.
LPM_PLACE_SEED ?= 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.7 -random_seed $(LPM_PLACE_SEED)

# Routing layers
# Top signals stay on M2 to M7; M8 and M9 carry the supply only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
