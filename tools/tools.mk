# Synthesis (gatesyn), scan and the partition's flow through global placement (laypnr in OpenROAD-flow-scripts); the back end is in band_back_end.mk
#
# Each stage is redone when the content of its inputs changes: it depends on a
# stamp that scripts/flow/content_stamp.py rewrites only when the SHA-256 of
# the inputs differs.

FLOW_HOME ?= /opt/orfs/flow
SYNTH_EXE := gatesyn
# The synthesis script of both levels; a macro's Liberty may be given by path.
SYNTH_SCRIPT := tools/gatesyn/synth_partition.tcl
PNR_EXE := /usr/local/bin/laypnr
IMAGE_EXE := openroad
FLOW_THREADS := 6
FLOW_PYTHON := python3

STAMP = $(FLOW_PYTHON) scripts/flow/content_stamp.py
STAGE_CLOCK = date +%s

BAND := lpm_band
BAND_BUILD := $(BUILD)/$(BAND)
BAND_SDC ?= constraints/$(BAND).sdc
BAND_RTL := rtl/common/lpm_pkg.sv \
            $(sort $(filter-out rtl/common/lpm_pkg.sv,$(wildcard rtl/common/*.sv))) \
            $(sort $(wildcard rtl/band/*.sv))
BAND_MACROS := fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64
BAND_KEPT_MODULES ?=
BAND_WORK := $(ROOT)/$(BAND_BUILD)/orfs
BAND_RESULTS := $(BAND_WORK)/results/asap7/$(BAND)/base
BAND_DEFS := $(BAND_BUILD)/def
BAND_TIMES := $(BAND_BUILD)/stage_times.txt

ASAP7 := $(FLOW_HOME)/platforms/asap7
BAND_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(BAND_MACROS),$(ASAP7)/lef/$(macro).lef)
BAND_CELL_LEFS := $(foreach lef,$(filter-out %tech_1x_201209.lef,$(BAND_LEFS)),--lef $(lef))

BAND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(BAND)/config.mk \
  WORK_HOME=$(BAND_WORK) FLOW_VARIANT=base \
  SYNTH_NETLIST_FILES=$(ROOT)/$(BAND_BUILD)/synth.v \
  SDC_FILE=$(ROOT)/$(BAND_BUILD)/synth.sdc \
  LPM_OUTLINE=$(ROOT)/$(BAND_BUILD)/outline.mk \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)

# writes the DEF of one saved stage of the flow
band_def = ODB_FILE=$(BAND_RESULTS)/$(1).odb DEF_FILE=$(ROOT)/$(BAND_DEFS)/$(1).def \
  $(PNR_EXE) -threads $(FLOW_THREADS) -exit $(FLOW_HOME)/scripts/write_def.tcl \
  > $(BAND_BUILD)/logs/def_$(1).log 2>&1

.PHONY: synth-band floorplan-band place-band ci-flow FORCE
FORCE:

synth-band: $(BAND_BUILD)/synth.v
floorplan-band: $(BAND_BUILD)/floorplan.def
place-band: $(BAND_BUILD)/placed.def

# Synthesis

BAND_SYNTH_INPUTS := $(BAND_RTL) $(BAND_SDC) $(SYNTH_SCRIPT)

$(BAND_BUILD)/stamps/synth.sha: FORCE
	@$(STAMP) $@ $(BAND_SYNTH_INPUTS) --setting macros="$(BAND_MACROS)" \
	  --setting kept="$(BAND_KEPT_MODULES)"

$(BAND_BUILD)/synth.v: $(BAND_BUILD)/stamps/synth.sha
	mkdir -p $(BAND_BUILD)/logs
	printf '%s\n' $(abspath $(BAND_RTL)) > $(BAND_BUILD)/synth_files.f
	cp $(BAND_SDC) $(BAND_BUILD)/synth.sdc
	start=$$($(STAGE_CLOCK)); \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) $(BAND) $(BAND_BUILD)/synth_files.f \
	  $(BAND_BUILD)/synth.sdc $(BAND_BUILD) $(FLOW_THREADS) rst_n "$(BAND_MACROS)" \
	  "$(BAND_KEPT_MODULES)" \
	  > $(BAND_BUILD)/logs/synth.log 2>&1; \
	status=$$?; echo "synth $$(( $$($(STAGE_CLOCK)) - start )) s" >> $(BAND_TIMES); \
	grep -E '^(Warning|ERROR|Note: \[FLOW-04[0-6]\])' $(BAND_BUILD)/logs/synth.log; exit $$status
	$(FLOW_PYTHON) scripts/flow/cell_mix.py $@ $(BAND_CELL_LEFS) \
	  --json $(BAND_BUILD)/synth_reports/cell_mix.json > /dev/null

# Floorplan: outline, scan swap, macros, pins, taps and power grid

BAND_FLOORPLAN_INPUTS := $(BAND_BUILD)/synth.v $(BAND_BUILD)/synth.sdc \
  flow/$(BAND)/config.mk flow/$(BAND)/floorplan.tcl flow/$(BAND)/macro_place.tcl \
  flow/$(BAND)/pin_place.tcl flow/$(BAND)/pdn.tcl flow/$(BAND)/spare_cells.tcl flow/common/spare_cells.tcl \
  flow/common/scan_swap.tcl flow/common/macro_util.tcl flow/common/pin_util.tcl \
  scripts/flow/outline.py scripts/flow/cell_mix.py

# The partition is sized from the synthesized cells: 54% utilization of the
# cells after scan, with the growth measured on the first signed-off layout
# (run band-route-2: 3,099.8 um2 of placed cells, tree, repair and taps in,
# against 2,769.9 um2 after the scan swap, so 12%), plus the SRAMs. The core
# is at least as wide as the row of SRAMs (66.7 um), channel B (12 um) and
# 25 um of channel A. The margin of 2.16 um puts the core's corner on both
# the rows and the M4 tracks.
#
# The east SRAMs sit at the core's east edge, so the core width sets where
# their M4 pins fall between the core's M5 straps (5.4 um pitch). A core
# 1.5 um narrower than the first layout's put bank Y's pins 1.3 um from a
# strap's M2 to M5 via stack, and detailed routing left 327 violations
# there. The width keeps the first layout's phase, 0.864 um.
#
# The die stays within the specification's outline goal of 11,250 um2. At
# 0.800 ns synthesis gave 16,965 cells (16,763 at 0.853333 ns), the sizing
# asked for two more rows and the die came out at 11,307 um2; the core now
# loses rows until the die fits, and utilization rises above 54%, which the
# plan allows.
BAND_OUTLINE := --utilization 0.54 --growth 0.12 --width-over-height 11 \
  --min-core-width 104 --margin 2.16 --site-width 0.054 --row-height 0.27 \
  --strap-pitch 5.4 --width-phase 0.864 --max-die-area 11250

$(BAND_BUILD)/stamps/floorplan.sha: $(BAND_BUILD)/synth.v FORCE
	@$(STAMP) $@ $(BAND_FLOORPLAN_INPUTS) --setting outline="$(BAND_OUTLINE)" \
	  --product $(BAND_RESULTS)/2_floorplan.odb

$(BAND_BUILD)/floorplan.def: $(BAND_BUILD)/stamps/floorplan.sha
	mkdir -p $(BAND_RESULTS) $(BAND_DEFS) $(BAND_BUILD)/logs
	$(FLOW_PYTHON) scripts/flow/outline.py $(BAND_BUILD)/synth.v $(BAND_CELL_LEFS) \
	  $(BAND_OUTLINE) --out $(BAND_BUILD)/outline.mk --json $(BAND_BUILD)/outline.json > /dev/null
	cp $(BAND_BUILD)/synth.v $(BAND_RESULTS)/1_2_yosys.v
	cp $(BAND_BUILD)/synth.sdc $(BAND_RESULTS)/1_2_yosys.sdc
	start=$$($(STAGE_CLOCK)); \
	$(BAND_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc > $(BAND_BUILD)/logs/floorplan.log 2>&1; \
	status=$$?; echo "floorplan $$(( $$($(STAGE_CLOCK)) - start )) s" >> $(BAND_TIMES); \
	grep -E 'FLW-01[0-9][0-9]|ERROR|Error' $(BAND_BUILD)/logs/floorplan.log; exit $$status
	$(call band_def,2_1_floorplan)
	$(call band_def,2_2_floorplan_macro)
	$(call band_def,2_3_floorplan_tapcell)
	$(call band_def,2_4_floorplan_pdn)
	cp $(BAND_DEFS)/2_4_floorplan_pdn.def $@

# Placement: first placement and scan stitch, pins kept, timing-driven placement and the scan enable tree

BAND_PLACE_INPUTS := $(BAND_BUILD)/floorplan.def $(BAND_BUILD)/synth.sdc flow/$(BAND)/config.mk \
  flow/$(BAND)/first_place.tcl flow/$(BAND)/global_place.tcl \
  flow/common/scan_stitch.tcl flow/common/scan_enable_tree.tcl flow/common/macro_util.tcl \
  flow/common/report_place.tcl flow/common/save_image.tcl

$(BAND_BUILD)/stamps/place.sha: $(BAND_BUILD)/floorplan.def FORCE
	@$(STAMP) $@ $(BAND_PLACE_INPUTS) \
	  --product $(BAND_RESULTS)/3_3_place_gp.odb

$(BAND_BUILD)/placed.def: $(BAND_BUILD)/stamps/place.sha
	start=$$($(STAGE_CLOCK)); \
	$(BAND_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  > $(BAND_BUILD)/logs/place.log 2>&1; \
	status=$$?; echo "place $$(( $$($(STAGE_CLOCK)) - start )) s" >> $(BAND_TIMES); \
	grep -E 'FLW-01[0-9][0-9]|ERROR|Error' $(BAND_BUILD)/logs/place.log; exit $$status
	cp $(BAND_RESULTS)/scan_chain.txt $(BAND_BUILD)/scan_chain.txt
	$(call band_def,3_1_place_gp_skip_io)
	$(call band_def,3_3_place_gp)
	LPM_STAGE_ODB=3_3_place_gp.odb LPM_STAGE_SDC=2_floorplan.sdc \
	LPM_REPORT_DIR=$(ROOT)/$(BAND_BUILD)/reports \
	  $(BAND_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place > $(BAND_BUILD)/logs/report_place.log 2>&1
	grep FLW-0161 $(BAND_BUILD)/logs/report_place.log
	$(FLOW_PYTHON) scripts/flow/cell_mix.py $(BAND_DEFS)/3_3_place_gp.def $(BAND_CELL_LEFS) \
	  --json $(BAND_BUILD)/reports/cell_mix.json > /dev/null
	QT_QPA_PLATFORM=offscreen LPM_IMAGE_LEFS="$(BAND_LEFS)" \
	LPM_IMAGE_DEF=$(ROOT)/$(BAND_DEFS)/3_3_place_gp.def LPM_IMAGE_PNG=$(ROOT)/$(BAND_BUILD)/placed.png \
	  $(IMAGE_EXE) -threads $(FLOW_THREADS) -no_init $(ROOT)/flow/common/save_image.tcl \
	  > $(BAND_BUILD)/logs/image.log 2>&1
	test -s $(BAND_BUILD)/placed.png
	cp $(BAND_DEFS)/3_3_place_gp.def $@

# Continuous integration: the partition through global placement, then its
# checks under the constraints of each mode

BAND_MODE_SDCS := $(sort $(wildcard constraints/$(BAND).sdc constraints/$(BAND)_*.sdc))

ci-flow: $(BAND_BUILD)/placed.def
	test -n "$(BAND_MODE_SDCS)"
	for sdc in $(BAND_MODE_SDCS); do \
	  LPM_STAGE_ODB=3_3_place_gp.odb LPM_CHECK_SDC=$(ROOT)/$$sdc \
	    $(BAND_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/check_partition.tcl \
	    RUN_LOG_NAME_STEM=check_$$(basename $$sdc .sdc) || exit 1; \
	done

# The back end of the partition
include tools/band_back_end.mk
