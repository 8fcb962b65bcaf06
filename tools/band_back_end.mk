# Back end of the partition in OpenROAD-flow-scripts (laypnr): detailed placement, clock tree with its repair, global and detailed route, fill, final reports, GDS and abstract views
#
# Included by tools.mk. Each stage is redone when the content of its inputs
# changes (scripts/flow/content_stamp.py), writes the DEF of each step it
# saves to build/lpm_band/def/, and reports its figures under
# build/lpm_band/reports/STAGE/.

BAND_FINAL := $(BAND_BUILD)/final
BAND_REPORTS := $(BAND_BUILD)/reports
BAND_FLOW_REPORTS := $(BAND_WORK)/reports/asap7/$(BAND)/base
BAND_SHIFT_SDC ?= constraints/$(BAND)_shift.sdc
BAND_BACK_ORFS = $(BAND_ORFS) LPM_BAND_SDC=$(ROOT)/$(BAND_SDC) \
  LPM_BAND_SHIFT_SDC=$(ROOT)/$(BAND_SHIFT_SDC) LPM_HOLD_DELAY_CELLS=1
BAND_CHECK_LEFS := $(addprefix --lef ,$(BAND_LEFS))
BAND_STAGE_REPORT := flow/common/report_stage.tcl flow/common/clock_report.tcl $(BAND_SDC) $(BAND_SHIFT_SDC)

# runs flow steps into the stage's log, times them into BAND_TIMES, shows
# the log's own messages and errors, and keeps the steps' exit status
band_steps = mkdir -p $(BAND_BUILD)/logs $(BAND_DEFS); start=$$($(STAGE_CLOCK)); \
  $(BAND_BACK_ORFS) $(2) > $(BAND_BUILD)/logs/$(1).log 2>&1; \
  status=$$?; echo "$(1) $$(( $$($(STAGE_CLOCK)) - start )) s" >> $(BAND_TIMES); \
  grep -E 'FLW-01[0-9][0-9]|ERROR|Error' $(BAND_BUILD)/logs/$(1).log; exit $$status

# figures of one saved step: report folder, database, constraints, parasitics
band_report = mkdir -p $(BAND_REPORTS)/$(1); \
  LPM_STAGE_ODB=$(2) LPM_STAGE_SDC=$(3) LPM_PARASITICS=$(4) LPM_CLOCK=clk_core \
  LPM_REPORT_DIR=$(ROOT)/$(BAND_REPORTS)/$(1) \
  LPM_SPEF_SLOW=$(ROOT)/$(BAND_FINAL)/$(BAND)_ss.spef LPM_SPEF_FAST=$(ROOT)/$(BAND_FINAL)/$(BAND)_ff.spef \
  $(BAND_BACK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_stage.tcl \
  RUN_LOG_NAME_STEM=report_$(1) > $(BAND_BUILD)/logs/report_$(1).log 2>&1; \
  grep FLW-0182 $(BAND_BUILD)/logs/report_$(1).log; test -s $(BAND_REPORTS)/$(1)/figures.json

# the own area checks of a DEF; a miss is printed, and the stage goes on
band_checks = for check in "slvt_share.py $(2) --name band_slvt_share_pct" \
  "hold_buffers.py $(2) --name band_hold_buffer_area_pct $(BAND_CHECK_LEFS)" \
  "utilization.py $(2) $(BAND_CHECK_LEFS)"; do \
  $(FLOW_PYTHON) scripts/checks/$$check; done > $(BAND_REPORTS)/$(1)/checks.txt 2>&1; \
  cat $(BAND_REPORTS)/$(1)/checks.txt

.PHONY: detail-place-band cts-band grt-band route-band fill-band final-band gds-band views-band \
        back-end-band

detail-place-band: $(BAND_BUILD)/detail_placed.def
cts-band: $(BAND_BUILD)/cts.def
grt-band: $(BAND_BUILD)/grt.def
route-band: $(BAND_BUILD)/routed.def
fill-band: $(BAND_BUILD)/filled.def
final-band: $(BAND_FINAL)/$(BAND).def
gds-band: $(BAND_FINAL)/$(BAND).gds
views-band: $(BAND_BUILD)/$(BAND).lef
back-end-band: views-band gds-band

# Detailed placement: design repair (slew, capacitance, fanout) and legalization

BAND_DETAIL_PLACE_INPUTS := $(BAND_BUILD)/placed.def $(BAND_BUILD)/synth.sdc flow/$(BAND)/config.mk \
  flow/common/report_place.tcl

$(BAND_BUILD)/stamps/detail_place.sha: $(BAND_BUILD)/placed.def FORCE
	@$(STAMP) $@ $(BAND_DETAIL_PLACE_INPUTS) --product $(BAND_RESULTS)/3_place.odb

$(BAND_BUILD)/detail_placed.def: $(BAND_BUILD)/stamps/detail_place.sha
	$(call band_steps,detail_place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call band_def,3_4_place_resized)
	$(call band_def,3_5_place_dp)
	mkdir -p $(BAND_REPORTS)/detail_place
	LPM_STAGE_ODB=3_place.odb LPM_STAGE_SDC=3_place.sdc \
	LPM_REPORT_DIR=$(ROOT)/$(BAND_REPORTS)/detail_place \
	  $(BAND_BACK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_detail_place > $(BAND_BUILD)/logs/report_detail_place.log 2>&1
	grep FLW-0161 $(BAND_BUILD)/logs/report_detail_place.log
	$(call band_checks,detail_place,$(BAND_DEFS)/3_5_place_dp.def)
	cp $(BAND_DEFS)/3_5_place_dp.def $@

# Clock tree, then in its hook the SRAM clock pins, the port budgets against
# the tree, and setup and hold repair

BAND_CTS_INPUTS := $(BAND_BUILD)/detail_placed.def $(BAND_SDC) flow/$(BAND)/config.mk \
  flow/$(BAND)/cts_prepare.tcl flow/$(BAND)/cts_repair.tcl flow/common/sram_clock.tcl flow/common/macro_util.tcl \
  flow/common/scan_enable_tree.tcl $(BAND_STAGE_REPORT)

$(BAND_BUILD)/stamps/cts.sha: $(BAND_BUILD)/detail_placed.def FORCE
	@$(STAMP) $@ $(BAND_CTS_INPUTS) --product $(BAND_RESULTS)/4_cts.odb

$(BAND_BUILD)/cts.def: $(BAND_BUILD)/stamps/cts.sha
	$(call band_steps,cts,do-4_1_cts do-4_cts)
	$(call band_def,4_1_tree)
	$(call band_def,4_1_cts)
	$(call band_report,tree,4_1_tree.odb,4_1_tree.sdc,placement)
	$(call band_report,cts,4_cts.odb,4_cts.sdc,placement)
	$(call band_checks,cts,$(BAND_DEFS)/4_1_cts.def)
	cp $(BAND_DEFS)/4_1_cts.def $@

# Global route, with its repair and antenna repair. The router's final
# overflow is read from its final congestion report: its last GRT-9038 line
# can be an earlier iteration's.

BAND_GRT_INPUTS := $(BAND_BUILD)/cts.def flow/$(BAND)/config.mk $(BAND_STAGE_REPORT)

$(BAND_BUILD)/stamps/grt.sha: $(BAND_BUILD)/cts.def FORCE
	@$(STAMP) $@ $(BAND_GRT_INPUTS) --product $(BAND_RESULTS)/5_1_grt.odb

$(BAND_BUILD)/grt.def: $(BAND_BUILD)/stamps/grt.sha
	$(call band_steps,grt,do-5_1_grt)
	$(call band_def,5_1_grt)
	mkdir -p $(BAND_REPORTS)/grt
	grep -E -A 12 'GRT-9038|GRT-9010|GRT-0096|GRT-9011' $(BAND_BUILD)/logs/grt.log > $(BAND_REPORTS)/grt/congestion.txt
	$(FLOW_PYTHON) scripts/flow/grt_overflow.py $(BAND_BUILD)/logs/grt.log > $(BAND_REPORTS)/grt/overflow.txt
	cat $(BAND_REPORTS)/grt/overflow.txt
	$(call band_report,grt,5_1_grt.odb,5_1_grt.sdc,global_routing)
	$(call band_checks,grt,$(BAND_DEFS)/5_1_grt.def)
	cp $(BAND_DEFS)/5_1_grt.def $@

# Detailed route, with antenna repair

BAND_ROUTE_INPUTS := $(BAND_BUILD)/grt.def flow/$(BAND)/config.mk flow/$(BAND)/route_repair.tcl

$(BAND_BUILD)/stamps/route.sha: $(BAND_BUILD)/grt.def FORCE
	@$(STAMP) $@ $(BAND_ROUTE_INPUTS) --product $(BAND_RESULTS)/5_2_route.odb

$(BAND_BUILD)/routed.def: $(BAND_BUILD)/stamps/route.sha
	$(call band_steps,route,do-5_2_route)
	$(call band_def,5_2_route)
	mkdir -p $(BAND_REPORTS)/route
	cp $(BAND_FLOW_REPORTS)/5_route_drc.rpt $(BAND_REPORTS)/route/drc.rpt
	cp $(BAND_FLOW_REPORTS)/drt_antennas.log $(BAND_REPORTS)/route/antennas.log
	echo "drc_violations $$(grep -c '^violation type' $(BAND_REPORTS)/route/drc.rpt)" \
	  | tee $(BAND_REPORTS)/route/drc_count.txt
	cp $(BAND_DEFS)/5_2_route.def $@

# Fill: filler cells in the rows; the kit has no metal fill rules

BAND_FILL_INPUTS := $(BAND_BUILD)/routed.def flow/$(BAND)/config.mk

$(BAND_BUILD)/stamps/fill.sha: $(BAND_BUILD)/routed.def FORCE
	@$(STAMP) $@ $(BAND_FILL_INPUTS) --product $(BAND_RESULTS)/6_1_fill.odb

$(BAND_BUILD)/filled.def: $(BAND_BUILD)/stamps/fill.sha
	$(call band_steps,fill,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc)
	$(call band_def,6_1_fill)
	cp $(BAND_DEFS)/6_1_fill.def $@

# Final: the flow's report writes the final database, DEF, netlist and
# parasitics; the own report times both corners on the extracted parasitics,
# each read for its corner. ASAP7 has one set of extraction rules, so both
# corners' files hold the same extraction.

BAND_FINAL_INPUTS := $(BAND_BUILD)/filled.def flow/$(BAND)/config.mk $(BAND_STAGE_REPORT)

$(BAND_BUILD)/stamps/final.sha: $(BAND_BUILD)/filled.def FORCE
	@$(STAMP) $@ $(BAND_FINAL_INPUTS) --product $(BAND_RESULTS)/6_final.odb

$(BAND_FINAL)/$(BAND).def: $(BAND_BUILD)/stamps/final.sha
	mkdir -p $(BAND_FINAL)
	$(call band_steps,final,do-6_report)
	cp $(BAND_RESULTS)/6_final.spef $(BAND_FINAL)/$(BAND)_ss.spef
	cp $(BAND_RESULTS)/6_final.spef $(BAND_FINAL)/$(BAND)_ff.spef
	cp $(BAND_RESULTS)/6_final.v $(BAND_FINAL)/$(BAND).v
	$(call band_report,final,6_final.odb,6_final.sdc,extracted)
	$(call band_checks,final,$(BAND_RESULTS)/6_final.def)
	cp $(BAND_RESULTS)/6_final.def $@

# GDS: the flow's merge of the kit's and the SRAMs' layouts

$(BAND_FINAL)/$(BAND).gds: $(BAND_FINAL)/$(BAND).def
	$(call band_steps,gds,do-gds)
	cp $(BAND_RESULTS)/6_final.gds $@

# Abstract views: the LEF, and one Liberty view a corner, each written in a
# session with that corner alone, from constraints without the drivers. The
# LEF's obstructions on the pins' layers, M5 and M6, are cut back from the
# pins, and its M6 supply stripes are described as segments, so that the top's
# drop analysis draws the partition's current along them.

BAND_VIEW_CORNERS := slow:ss typical:tt fast:ff
BAND_VIEWS_SDC := $(BAND_BUILD)/views/$(BAND)_views.sdc

$(BAND_BUILD)/$(BAND).lef: $(BAND_FINAL)/$(BAND).def $(BAND_SDC) flow/common/write_views.tcl \
  flow/common/clock_report.tcl scripts/flow/abstract_obstruction.py scripts/flow/supply_segments.py
	mkdir -p $(BAND_BUILD)/views
	grep -v '^set_driving_cell' $(BAND_SDC) > $(BAND_VIEWS_SDC)
	start=$$($(STAGE_CLOCK)); \
	for pair in $(BAND_VIEW_CORNERS); do \
	  corner=$${pair%%:*}; tag=$${pair##*:}; \
	  LPM_VIEWS_SDC=$(ROOT)/$(BAND_VIEWS_SDC) LPM_VIEW_LIB=$(ROOT)/$(BAND_BUILD)/$(BAND)_$$tag.lib \
	  LPM_VIEW_LIBRARY=$(BAND)_$$tag \
	  LPM_VIEW_LEF=$(ROOT)/$(BAND_BUILD)/views/$(BAND)_$$tag.lef \
	  LPM_VIEW_SPEF=$(ROOT)/$(BAND_FINAL)/$(BAND)_ss.spef \
	  LPM_VIEW_REPORT=$(ROOT)/$(BAND_BUILD)/views/insertion_$$tag.txt \
	    $(BAND_BACK_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$tag > $(BAND_BUILD)/logs/views_$$tag.log 2>&1; \
	  test -s $(BAND_BUILD)/$(BAND)_$$tag.lib || exit 1; \
	  cat $(BAND_BUILD)/views/insertion_$$tag.txt; \
	done; \
	echo "views $$(( $$($(STAGE_CLOCK)) - start )) s" >> $(BAND_TIMES)
	$(FLOW_PYTHON) scripts/flow/abstract_obstruction.py $(BAND_BUILD)/views/$(BAND)_ss.lef \
	  --out $(BAND_BUILD)/views/$(BAND)_cleared.lef --layer M5 --layer M6
	$(FLOW_PYTHON) scripts/flow/supply_segments.py $(BAND_BUILD)/views/$(BAND)_cleared.lef \
	  --out $@ --net VDD --net VSS --layer M6
