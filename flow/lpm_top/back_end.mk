# Layout settings of lpm_top from detailed placement on; the stages before read config.mk alone

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Delay cells
# From detailed placement on, the delay cells HB1xp67 to HB4xp67 are freed for
# hold repair, as in the partition: HB4xp67 gives about 29 ps at FF on
# 0.10 um2, where BUFx2 gives 11 ps on 0.07 um2. Every other bar stays.
override export DONT_USE_CELLS = *x1p*_ASAP7* ICG* DHL* DLL* \
                                 DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* SDFL* \
                                 DFF*_R DFF*_SL SDF*_R SDF*_SL \
                                 A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* \
                                 N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_L

# Corners
# Setup at SS, hold at SS and FF. The partition comes in as its own view of
# each corner, each written in a session with that corner alone.
LPM_BAND_LIB_FAST ?= $(TOP_ROOT)/build/lpm_band/lpm_band_ff.lib
export LPM_BAND_LIB LPM_BAND_LIB_FAST
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LPM_BAND_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LPM_BAND_LIB_FAST)

# Repair margins, in ps
# Hold across the levels is fixed on the data paths at the top. The repairs
# before routing aim 10 ps above zero, since hold at FF fell by up to 10 ps
# from the global routes to the extraction in the partition.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Clock tree
# The tree's own timing repair is skipped: the hook repairs once the port
# budgets follow the tree. The stage reports also read the shift constraints
# and the partition's own clock figures.
export LPM_TOP_SDC ?= $(TOP_ROOT)/constraints/lpm_top.sdc
export LPM_TOP_SHIFT_SDC ?= $(TOP_ROOT)/constraints/lpm_top_shift.sdc
export LPM_BAND_FIGURES ?= $(TOP_ROOT)/build/lpm_band/reports/final/figures.json
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -max_skew 20
# Latest partition clock pin, nominal at SS, that the trunk aims at. The
# extracted layout has the pins 10 to 20 ps earlier than the estimates that
# the trunk is built on. The DSP's input budget counts from 340 ps plus
# D = 595 ps less our port registers' mean insertion, so the earlier our
# registers, the less time the ingress pins have. At 288 ps (the plan's
# 290 ps up to the pins) and a partition that holds 188 ps inside, the port
# registers came out at 436 ps and D at 158.6 ps (top-trial-1). 330 ps puts
# them near the 478 ps on which the plan's 0.800 ns budget rests, with the
# whole insertion near 505 ps against the limit of 595 (top-trial-2).
export LPM_BAND_PIN_TARGET_PS = 330
# The pins are balanced LPM_BAND_PIN_LEAD_PS later than the top's flops'
# mean, so that the top's flops straddle the partitions' flops once routed.
# With the partition's M5 straps at 5.4 um the extraction put the pins about
# 6 ps earlier than the estimates, and the lead was 6 ps. With the straps at
# 2.7 um the partitions' flops came out later: at a lead of 6 ps the top's
# flops were 31.3 ps early to 0.7 ps late against them at SS, over the plan's
# 20 ps. At -9 ps they were 19.4 ps early to 12.7 ps late (make flat-clock).
# At 0.800 ns the top's flops come out 0.6 to 29.2 ps late against the
# partitions' mean at SS (top-route-10, make flat-clock), over the plan's
# 20 ps: the partition's view puts its mean flop about 16 ps later than the
# flat layout does. Leads of 8, 16 and 22 ps widened the top's flops instead
# of moving them (-10.8 to +22.1, -19.9 to +27.5, -32.6 to +27.5 ps), and
# the 8 ps lead cost the flat layout 20 ps of setup and 4 ps of hold; a
# trim of the late leaves after routing left +0.6 to +31.7 ps. The lead
# stays at -9 ps and the miss is listed (signoff/pending).
export LPM_BAND_PIN_LEAD_PS = -9

# Global route
# No repair on the global routes: their estimates put the clock 25 to 45 ps
# later than the extracted layout, and the top's flops over 60 ps apart
# where the extraction has 15 to 25. A repair on them padded the ingress pin
# registers' inputs against hold that the layout does not miss, and these
# then missed setup by 9 ps. The repairs after the tree, on estimates that
# came within 10 ps of the extraction, and after detailed route stand.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route
# The hook repairs setup and hold on the extracted layout and routes the
# changed nets again.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_repair.tcl

# Final report
# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis of the mesh; the hook sets them.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_prepare.tcl

# GDS
# The partition's layout is merged in. Its SRAMs' views are models without
# layout, which the merge would otherwise refuse.
LPM_BAND_GDS ?= $(TOP_ROOT)/build/lpm_band/final/lpm_band.gds
export ADDITIONAL_GDS = $(LPM_BAND_GDS)
export GDS_ALLOW_EMPTY = fake.*
