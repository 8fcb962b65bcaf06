# Top lpm_top: synthesis with the partition as a macro, floorplan, power grid, pins, placement, and the back end to GDS
#
# Each stage is redone when the content of its inputs changes, through the
# stamps of scripts/flow/content_stamp.py. The partition's abstract is taken
# from TOP_BAND_VIEWS, which the partition's flow fills.

TOP := lpm_top
TOP_BUILD := $(BUILD)/$(TOP)
TOP_THREADS := 4
TOP_SDC ?= constraints/$(TOP).sdc
# The readout's products use the partition's row and carry-save modules.
TOP_RTL := rtl/common/lpm_pkg.sv \
           $(sort $(filter-out rtl/common/lpm_pkg.sv,$(wildcard rtl/common/*.sv))) \
           rtl/band/product_rows.sv rtl/band/carry_save_tree.sv \
           $(sort $(wildcard rtl/top/*.sv))
TOP_BAND_VIEWS ?= $(BUILD)/lpm_band
TOP_BAND_LEF := $(TOP_BAND_VIEWS)/lpm_band.lef
TOP_BAND_LIB := $(TOP_BAND_VIEWS)/lpm_band_ss.lib
TOP_WORK := $(ROOT)/$(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/$(TOP)/base
TOP_DEFS := $(TOP_BUILD)/def
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_TIMES := $(TOP_BUILD)/stage_times.txt

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(TOP)/config.mk \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  SYNTH_NETLIST_FILES=$(ROOT)/$(TOP_BUILD)/synth/$(TOP).v \
  SDC_FILE=$(ROOT)/$(TOP_BUILD)/synth/$(TOP).sdc \
  LPM_BAND_LEF=$(abspath $(TOP_BAND_LEF)) LPM_BAND_LIB=$(abspath $(TOP_BAND_LIB)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_THREADS)

# writes the DEF of one saved stage of the flow
top_def = ODB_FILE=$(TOP_RESULTS)/$(1).odb DEF_FILE=$(ROOT)/$(TOP_DEFS)/$(1).def \
  $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(TOP_BUILD)/logs/def_$(1).log 2>&1

# runs one stage's command into its log, times it into TOP_TIMES, shows the
# log's own messages and errors, and keeps the command's exit status
top_timed = start=$$($(STAGE_CLOCK)); $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1; status=$$?; \
  echo "$(1) $$(( $$($(STAGE_CLOCK)) - start )) s" >> $(TOP_TIMES); \
  grep -E '^Warning|FLW-09[0-9][0-9]|ERROR|Error' $(TOP_BUILD)/logs/$(1).log; \
  exit $$status

.PHONY: synth-top floorplan-top place-top report-top

synth-top: $(TOP_BUILD)/synth/$(TOP).v
floorplan-top: $(TOP_BUILD)/floorplan.def
place-top: $(TOP_BUILD)/placed.def
report-top: $(TOP_REPORTS)/timing_summary.txt

# Synthesis
# The partition is a macro: its RTL stays out, and its Liberty, given by path,
# is read last. The ingress's pin select is kept apart, so that ig_valid and
# ig_sof stay one select away from their registers.

TOP_SYNTH_SCRIPT := $(SYNTH_SCRIPT)
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) $(TOP_BAND_LIB) $(TOP_SYNTH_SCRIPT)
TOP_KEPT_MODULES := ingress_pin_sel

$(TOP_BUILD)/stamps/synth.sha: FORCE
	@$(STAMP) $@ $(TOP_SYNTH_INPUTS) --setting kept="$(TOP_KEPT_MODULES)"

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/stamps/synth.sha
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	printf '%s\n' $(abspath $(TOP_RTL)) > $(TOP_BUILD)/synth/files.f
	cp $(TOP_SDC) $(TOP_BUILD)/synth/$(TOP).sdc
	$(call top_timed,synth,$(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) $(TOP) $(TOP_BUILD)/synth/files.f \
	  $(TOP_BUILD)/synth/$(TOP).sdc $(TOP_BUILD)/synth $(TOP_THREADS) rst_n "$(abspath $(TOP_BAND_LIB))" \
	  "$(TOP_KEPT_MODULES)")
	cp $(TOP_BUILD)/synth/synth.v $@

# Floorplan: die from the partition's outline, partitions, taps and power grid

TOP_FLOORPLAN_INPUTS := $(TOP_BUILD)/synth/$(TOP).v $(TOP_BUILD)/synth/$(TOP).sdc $(TOP_BAND_LEF) \
  flow/$(TOP)/config.mk flow/$(TOP)/floorplan.tcl flow/$(TOP)/scan_swap.tcl flow/$(TOP)/partitions.tcl \
  flow/$(TOP)/tapcell.tcl flow/$(TOP)/pdn.tcl flow/$(TOP)/spare_cells.tcl flow/common/spare_cells.tcl \
  flow/common/scan_swap.tcl \
  flow/$(TOP)/post_floorplan.tcl flow/$(TOP)/readout_chain.tcl

$(TOP_BUILD)/stamps/floorplan.sha: $(TOP_BUILD)/synth/$(TOP).v FORCE
	@$(STAMP) $@ $(TOP_FLOORPLAN_INPUTS) \
	  --product $(TOP_RESULTS)/2_floorplan.odb

$(TOP_BUILD)/floorplan.def: $(TOP_BUILD)/stamps/floorplan.sha
	mkdir -p $(TOP_RESULTS) $(TOP_DEFS) $(TOP_BUILD)/logs
	cp $(TOP_BUILD)/synth/$(TOP).v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_BUILD)/synth/$(TOP).sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call top_timed,floorplan,$(TOP_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	$(call top_def,2_1_floorplan)
	$(call top_def,2_2_floorplan_macro)
	$(call top_def,2_3_floorplan_tapcell)
	$(call top_def,2_4_floorplan_pdn)
	cp $(TOP_RESULTS)/bumps.txt $(TOP_BUILD)/bumps.txt
	cp $(TOP_DEFS)/2_4_floorplan_pdn.def $@

# Placement: first placement and scan stitch, pins by region, port registers at their partitions, timing-driven placement

TOP_PLACE_INPUTS := $(TOP_BUILD)/floorplan.def flow/$(TOP)/config.mk flow/$(TOP)/pins.tcl \
  flow/$(TOP)/scan_chains.tcl flow/$(TOP)/port_registers.tcl flow/$(TOP)/partition_inputs.tcl \
  flow/$(TOP)/after_global_place.tcl \
  flow/$(TOP)/keep_channels.tcl flow/common/scan_stitch.tcl

$(TOP_BUILD)/stamps/place.sha: $(TOP_BUILD)/floorplan.def FORCE
	@$(STAMP) $@ $(TOP_PLACE_INPUTS) \
	  --product $(TOP_RESULTS)/3_3_place_gp.odb

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/stamps/place.sha
	$(call top_timed,place,$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call top_def,3_1_place_gp_skip_io)
	$(call top_def,3_2_place_iop)
	$(call top_def,3_3_place_gp)
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt
	cp $(TOP_DEFS)/3_3_place_gp.def $@

# Reports: timing at SS with 5% OCV, floorplan figures, the bumps' feed points and a picture

TOP_REPORT_INPUTS := $(TOP_BUILD)/placed.def $(TOP_BUILD)/bumps.txt flow/$(TOP)/report_timing.tcl \
  flow/$(TOP)/floorplan_report.py flow/$(TOP)/power_sources.py flow/$(TOP)/save_image.tcl

$(TOP_BUILD)/stamps/report.sha: $(TOP_BUILD)/placed.def FORCE
	@$(STAMP) $@ $(TOP_REPORT_INPUTS)

$(TOP_REPORTS)/timing_summary.txt: $(TOP_BUILD)/stamps/report.sha
	mkdir -p $(TOP_REPORTS) $(TOP_BUILD)/logs
	$(call top_timed,report_timing,STAGE=3_3_place_gp REPORT_DIR=$(ROOT)/$(TOP_REPORTS) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/$(TOP)/report_timing.tcl RUN_LOG_NAME_STEM=report_timing)
	$(FLOW_PYTHON) flow/$(TOP)/floorplan_report.py $(TOP_BUILD)/placed.def $(TOP_BAND_LEF) \
	  --out $(TOP_REPORTS)/floorplan.txt
	$(FLOW_PYTHON) flow/$(TOP)/power_sources.py $(TOP_BUILD)/placed.def $(TOP_BUILD)/bumps.txt \
	  --out $(TOP_BUILD)/power_sources.toml
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ROOT)/$(TOP_BUILD)/placed.def IMAGE_FILE=$(ROOT)/$(TOP_BUILD)/placed.png \
	  $(TOP_ORFS) run OPENROAD_EXE=$$(command -v $(IMAGE_EXE)) RUN_SCRIPT=$(ROOT)/flow/$(TOP)/save_image.tcl \
	  RUN_LOG_NAME_STEM=image > $(TOP_BUILD)/logs/image.log 2>&1
	cat $@

# Back end: detailed placement, the clock tree across both levels, global and
# detailed route, fill, final timing on extracted parasitics, GDS with the
# partition merged in. Its settings add flow/lpm_top/back_end.mk to
# config.mk, so the stages before keep theirs.

TOP_FINAL := $(TOP_BUILD)/final
TOP_FLOW_REPORTS := $(TOP_WORK)/reports/asap7/$(TOP)/base
TOP_SHIFT_SDC ?= constraints/$(TOP)_shift.sdc
TOP_BAND_LIB_FAST := $(TOP_BAND_VIEWS)/lpm_band_ff.lib
TOP_BAND_GDS ?= $(BUILD)/lpm_band/final/lpm_band.gds
TOP_BAND_FIGURES ?= $(BUILD)/lpm_band/reports/final/figures.json
TOP_BACK_THREADS := 6
TOP_BACK_CONFIG := flow/$(TOP)/config.mk flow/$(TOP)/back_end.mk

TOP_BACK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(TOP)/back_end.mk \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  SYNTH_NETLIST_FILES=$(ROOT)/$(TOP_BUILD)/synth/$(TOP).v \
  SDC_FILE=$(ROOT)/$(TOP_BUILD)/synth/$(TOP).sdc \
  LPM_BAND_LEF=$(abspath $(TOP_BAND_LEF)) LPM_BAND_LIB=$(abspath $(TOP_BAND_LIB)) \
  LPM_BAND_LIB_FAST=$(abspath $(TOP_BAND_LIB_FAST)) LPM_BAND_GDS=$(abspath $(TOP_BAND_GDS)) \
  LPM_TOP_SDC=$(ROOT)/$(TOP_SDC) LPM_TOP_SHIFT_SDC=$(ROOT)/$(TOP_SHIFT_SDC) \
  LPM_BAND_FIGURES=$(ROOT)/$(TOP_BAND_FIGURES) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_BACK_THREADS)

# writes the DEF of one saved step of the back end
top_back_def = ODB_FILE=$(TOP_RESULTS)/$(1).odb DEF_FILE=$(ROOT)/$(TOP_DEFS)/$(1).def \
  $(PNR_EXE) -threads $(TOP_BACK_THREADS) -exit $(FLOW_HOME)/scripts/write_def.tcl \
  > $(TOP_BUILD)/logs/def_$(1).log 2>&1

# figures of one saved step: report folder, database, parasitics. Each
# corner is timed in a session of its own (log report_STEP_CORNER.log), as
# sign-off does: the top's SDC widens its DSP port delays by a D that it
# takes for the corner loaded, and a session with both corners would time
# the fast one with the slow one's D. The sessions' figures are then merged
# into figures.json.
TOP_REPORT_CORNERS := slow fast
top_report = mkdir -p $(TOP_REPORTS)/$(1); rm -f $(TOP_REPORTS)/$(1)/figures*.json; \
  for corner in $(TOP_REPORT_CORNERS); do \
  LPM_STAGE_ODB=$(2) LPM_PARASITICS=$(3) LPM_SLOW_CORNER=$(firstword $(TOP_REPORT_CORNERS)) \
  LPM_REPORT_DIR=$(ROOT)/$(TOP_REPORTS)/$(1) \
  LPM_SPEF_SLOW=$(ROOT)/$(TOP_FINAL)/$(TOP)_ss.spef LPM_SPEF_FAST=$(ROOT)/$(TOP_FINAL)/$(TOP)_ff.spef \
  $(TOP_BACK_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(ROOT)/flow/$(TOP)/report_stage.tcl \
  RUN_LOG_NAME_STEM=report_$(1)_$$corner > $(TOP_BUILD)/logs/report_$(1)_$$corner.log 2>&1; \
  grep -E 'FLW-098[0-9]|ERROR' $(TOP_BUILD)/logs/report_$(1)_$$corner.log; done; \
  $(FLOW_PYTHON) scripts/flow/stage_figures.py $(TOP_REPORTS)/$(1) $(TOP_REPORT_CORNERS)

# the own area checks of a DEF; a miss is printed, and the stage goes on
TOP_CHECK_LEFS := $(addprefix --lef ,$(BAND_LEFS) $(TOP_BAND_LEF))
top_checks = for check in "slvt_share.py $(2) --name top_slvt_share_pct" \
  "hold_buffers.py $(2) --name top_hold_buffer_area_pct $(TOP_CHECK_LEFS)" \
  "channels.py $(2) --lef $(TOP_BAND_LEF)"; do \
  $(FLOW_PYTHON) scripts/checks/$$check; done > $(TOP_REPORTS)/$(1)/checks.txt 2>&1; \
  cat $(TOP_REPORTS)/$(1)/checks.txt

TOP_STAGE_REPORT := flow/$(TOP)/report_stage.tcl flow/$(TOP)/clock_figures.tcl \
  flow/common/clock_report.tcl scripts/flow/stage_figures.py $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_BAND_LIB) $(TOP_BAND_LIB_FAST) \
  $(TOP_BAND_FIGURES)

.PHONY: detail-place-top cts-top grt-top route-top fill-top final-top gds-top image-top back-end-top

detail-place-top: $(TOP_BUILD)/detail_placed.def
cts-top: $(TOP_BUILD)/cts.def
grt-top: $(TOP_BUILD)/grt.def
route-top: $(TOP_BUILD)/routed.def
fill-top: $(TOP_BUILD)/filled.def
final-top: $(TOP_FINAL)/$(TOP).def
gds-top: $(TOP_FINAL)/$(TOP).gds
image-top: $(TOP_BUILD)/routed.png
back-end-top: gds-top image-top

# Detailed placement: design repair (slew, capacitance, fanout) and legalization

TOP_DETAIL_PLACE_INPUTS := $(TOP_BUILD)/placed.def $(TOP_BACK_CONFIG) $(TOP_BAND_LIB_FAST)

$(TOP_BUILD)/stamps/detail_place.sha: $(TOP_BUILD)/placed.def FORCE
	@$(STAMP) $@ $(TOP_DETAIL_PLACE_INPUTS) --product $(TOP_RESULTS)/3_place.odb

$(TOP_BUILD)/detail_placed.def: $(TOP_BUILD)/stamps/detail_place.sha
	$(call top_timed,detail_place,$(TOP_BACK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call top_back_def,3_4_place_resized)
	$(call top_back_def,3_5_place_dp)
	cp $(TOP_DEFS)/3_5_place_dp.def $@

# Clock tree of both levels, then in its hook the port budgets against the
# tree and setup and hold repair

TOP_CTS_INPUTS := $(TOP_BUILD)/detail_placed.def $(TOP_SDC) $(TOP_BACK_CONFIG) \
  flow/$(TOP)/cts_prepare.tcl flow/$(TOP)/cts_repair.tcl flow/$(TOP)/clock_trunk.tcl \
  flow/$(TOP)/scan_enable_hold.tcl $(TOP_STAGE_REPORT)

$(TOP_BUILD)/stamps/cts.sha: $(TOP_BUILD)/detail_placed.def FORCE
	@$(STAMP) $@ $(TOP_CTS_INPUTS) --product $(TOP_RESULTS)/4_cts.odb

$(TOP_BUILD)/cts.def: $(TOP_BUILD)/stamps/cts.sha
	$(call top_timed,cts,$(TOP_BACK_ORFS) do-4_1_cts do-4_cts)
	$(call top_back_def,4_1_tree)
	$(call top_back_def,4_1_cts)
	$(call top_report,tree,4_1_tree.odb,placement)
	$(call top_report,cts,4_cts.odb,placement)
	$(call top_checks,cts,$(TOP_DEFS)/4_1_cts.def)
	cp $(TOP_DEFS)/4_1_cts.def $@

# Global route, with its repair and antenna repair. The router's final
# overflow is read from its final congestion report: its last GRT-9038 line
# can be an earlier iteration's.

TOP_GRT_INPUTS := $(TOP_BUILD)/cts.def $(TOP_BACK_CONFIG) $(TOP_STAGE_REPORT)

$(TOP_BUILD)/stamps/grt.sha: $(TOP_BUILD)/cts.def FORCE
	@$(STAMP) $@ $(TOP_GRT_INPUTS) --product $(TOP_RESULTS)/5_1_grt.odb

$(TOP_BUILD)/grt.def: $(TOP_BUILD)/stamps/grt.sha
	$(call top_timed,grt,$(TOP_BACK_ORFS) do-5_1_grt)
	$(call top_back_def,5_1_grt)
	mkdir -p $(TOP_REPORTS)/grt
	grep -E -A 14 'GRT-9038|GRT-9010|GRT-0096|GRT-9011' $(TOP_BUILD)/logs/grt.log > $(TOP_REPORTS)/grt/congestion.txt
	$(FLOW_PYTHON) scripts/flow/grt_overflow.py $(TOP_BUILD)/logs/grt.log > $(TOP_REPORTS)/grt/overflow.txt
	cat $(TOP_REPORTS)/grt/overflow.txt
	$(call top_report,grt,5_1_grt.odb,global_routing)
	$(call top_checks,grt,$(TOP_DEFS)/5_1_grt.def)
	cp $(TOP_DEFS)/5_1_grt.def $@

# Detailed route, with antenna repair and, in its hook, repair on extracted parasitics

TOP_ROUTE_INPUTS := $(TOP_BUILD)/grt.def $(TOP_BACK_CONFIG) flow/$(TOP)/route_repair.tcl \
  flow/$(TOP)/clock_trunk.tcl $(TOP_SDC)

$(TOP_BUILD)/stamps/route.sha: $(TOP_BUILD)/grt.def FORCE
	@$(STAMP) $@ $(TOP_ROUTE_INPUTS) --product $(TOP_RESULTS)/5_2_route.odb

$(TOP_BUILD)/routed.def: $(TOP_BUILD)/stamps/route.sha
	$(call top_timed,route,$(TOP_BACK_ORFS) do-5_2_route)
	$(call top_back_def,5_2_route)
	mkdir -p $(TOP_REPORTS)/route
	cp $(TOP_FLOW_REPORTS)/5_route_drc.rpt $(TOP_REPORTS)/route/drc.rpt
	cp $(TOP_FLOW_REPORTS)/drt_antennas.log $(TOP_REPORTS)/route/antennas.log
	echo "drc_violations $$(grep -c '^violation type' $(TOP_REPORTS)/route/drc.rpt)" \
	  | tee $(TOP_REPORTS)/route/drc_count.txt
	cp $(TOP_DEFS)/5_2_route.def $@

# Fill: filler cells in the rows; the kit has no metal fill rules

TOP_FILL_INPUTS := $(TOP_BUILD)/routed.def $(TOP_BACK_CONFIG)

$(TOP_BUILD)/stamps/fill.sha: $(TOP_BUILD)/routed.def FORCE
	@$(STAMP) $@ $(TOP_FILL_INPUTS) --product $(TOP_RESULTS)/6_1_fill.odb

$(TOP_BUILD)/filled.def: $(TOP_BUILD)/stamps/fill.sha
	$(call top_timed,fill,$(TOP_BACK_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill \
	  do-6_1_fill.sdc do-6_final.sdc)
	$(call top_back_def,6_1_fill)
	cp $(TOP_DEFS)/6_1_fill.def $@

# Final: the flow's report writes the final database, DEF, netlist and
# parasitics, and runs its drop analysis of the mesh; the own report times
# both modes on the extracted parasitics, each corner in a session of its
# own. ASAP7 has one set of extraction rules, so both corners' files hold
# the same extraction.

# The fast corner's session takes D from the committed insertion file.
TOP_FINAL_INPUTS := $(TOP_BUILD)/filled.def $(TOP_BACK_CONFIG) flow/$(TOP)/final_prepare.tcl \
  $(TOP_STAGE_REPORT) constraints/$(TOP)_insertion.tcl

$(TOP_BUILD)/stamps/final.sha: $(TOP_BUILD)/filled.def FORCE
	@$(STAMP) $@ $(TOP_FINAL_INPUTS) --product $(TOP_RESULTS)/6_final.odb

$(TOP_FINAL)/$(TOP).def: $(TOP_BUILD)/stamps/final.sha
	mkdir -p $(TOP_FINAL)
	$(call top_timed,final,$(TOP_BACK_ORFS) do-6_report)
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/$(TOP)_ss.spef
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/$(TOP)_ff.spef
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/$(TOP).v
	$(call top_report,final,6_final.odb,extracted)
	$(call top_checks,final,$(TOP_RESULTS)/6_final.def)
	cp $(TOP_RESULTS)/6_final.def $@

# GDS: the flow's merge of the kit's cells and the partition's layout

$(TOP_FINAL)/$(TOP).gds: $(TOP_FINAL)/$(TOP).def $(TOP_BAND_GDS)
	$(call top_timed,gds,$(TOP_BACK_ORFS) do-gds)
	cp $(TOP_RESULTS)/6_final.gds $@

# Picture of the routed top

$(TOP_BUILD)/routed.png: $(TOP_FINAL)/$(TOP).def flow/common/save_routed_image.tcl
	QT_QPA_PLATFORM=offscreen LPM_IMAGE_LEFS="$(BAND_LEFS) $(abspath $(TOP_BAND_LEF))" \
	LPM_IMAGE_DEF=$(ROOT)/$(TOP_FINAL)/$(TOP).def LPM_IMAGE_PNG=$(ROOT)/$@ \
	  $(IMAGE_EXE) -threads $(TOP_BACK_THREADS) -no_init $(ROOT)/flow/common/save_routed_image.tcl \
	  > $(TOP_BUILD)/logs/routed_image.log 2>&1
	test -s $@

# Horizontal demand in the spine from the global routes: the guides that cross
# each line across it, and a picture of the guides over each gcell. The spine
# lies between y = 99.8 and 140.4 um; the band takes about a gcell more each side.

TOP_ROUTE_GUIDE := $(TOP_RESULTS)/route.guide

.PHONY: route-demand-top
route-demand-top: $(TOP_BUILD)/grt.def
	$(FLOW_PYTHON) scripts/flow/route_demand.py $(TOP_ROUTE_GUIDE) --y-low 99.0 --y-high 141.0 \
	  --png $(TOP_REPORTS)/route_demand.png > $(TOP_REPORTS)/route_demand.txt
	cat $(TOP_REPORTS)/route_demand.txt
