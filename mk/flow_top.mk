# Top lpm_top through global placement: synthesis with the partition as a macro, floorplan, power grid, pins and placement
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
# is read last. No module is kept apart.

TOP_SYNTH_SCRIPT := $(SYNTH_SCRIPT)
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) $(TOP_BAND_LIB) $(TOP_SYNTH_SCRIPT)

$(TOP_BUILD)/stamps/synth.sha: FORCE
	@$(STAMP) $@ $(TOP_SYNTH_INPUTS)

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/stamps/synth.sha
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	printf '%s\n' $(abspath $(TOP_RTL)) > $(TOP_BUILD)/synth/files.f
	cp $(TOP_SDC) $(TOP_BUILD)/synth/$(TOP).sdc
	$(call top_timed,synth,$(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) $(TOP) $(TOP_BUILD)/synth/files.f \
	  $(TOP_BUILD)/synth/$(TOP).sdc $(TOP_BUILD)/synth $(TOP_THREADS) rst_n "$(abspath $(TOP_BAND_LIB))" "")
	cp $(TOP_BUILD)/synth/synth.v $@

# Floorplan: die from the partition's outline, partitions, taps and power grid

TOP_FLOORPLAN_INPUTS := $(TOP_BUILD)/synth/$(TOP).v $(TOP_BUILD)/synth/$(TOP).sdc $(TOP_BAND_LEF) \
  flow/$(TOP)/config.mk flow/$(TOP)/floorplan.tcl flow/$(TOP)/scan_swap.tcl flow/$(TOP)/partitions.tcl \
  flow/$(TOP)/tapcell.tcl flow/$(TOP)/pdn.tcl flow/common/scan_swap.tcl

$(TOP_BUILD)/stamps/floorplan.sha: $(TOP_BUILD)/synth/$(TOP).v FORCE
	@$(STAMP) $@ $(TOP_FLOORPLAN_INPUTS) \
	  --setting database="$(wildcard $(TOP_RESULTS)/2_floorplan.odb)"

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
  flow/$(TOP)/scan_chains.tcl flow/$(TOP)/port_registers.tcl flow/$(TOP)/after_global_place.tcl \
  flow/$(TOP)/keep_channels.tcl flow/common/scan_stitch.tcl

$(TOP_BUILD)/stamps/place.sha: $(TOP_BUILD)/floorplan.def FORCE
	@$(STAMP) $@ $(TOP_PLACE_INPUTS) \
	  --setting database="$(wildcard $(TOP_RESULTS)/3_3_place_gp.odb)"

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
