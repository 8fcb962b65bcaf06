# Metal-only ECO of a routed, signed-off level: a change description on the base's final database, routed incrementally, to GDS in a folder of its own
#
#   make eco-band ECO=NAME          change eco/NAME/change.tcl on lpm_band
#   make eco-top ECO=NAME           the same on lpm_top
#   make eco-signoff-band ECO=NAME  the ECO sign-off subset (signoff/lpm_band_eco.toml)
#   make eco-signoff-top ECO=NAME   the same for lpm_top (signoff/lpm_top_eco.toml)
#
# The stages (flow/eco/) read a copy of the base's 6_final.odb, apply the
# change inside an incremental global route, destroy the touched nets'
# wires, route them in detail and fill. The flow's own final report and GDS
# merge then run on that 6_1_fill.odb as the variant eco_NAME, in
# build/LEVEL/eco/NAME/orfs. Nothing is written into the base's folders:
# the base's files are checksummed before the stages and checked after them.
# ECO_BAND_BASE and ECO_TOP_BASE name another base's results folder, and
# ECO_CHANGE another description.
#
# A functional change also has eco/NAME/rtl.patch, a diff from the project's
# root (git diff) of files in rtl/, tb/ and design.json. make eco-src-top
# applies it to a copy of them in build/LEVEL/eco/NAME/src, whose design.json
# then names the copy's sources; make eco-synth-band (or -top) synthesizes
# the copy as the base is synthesized, and sign-off proves the variant
# against that netlist.
#
# A description made for one base lists that base's final DEF and netlist in
# eco/NAME/base.sha256; the run stops before its first stage when the
# rebuilt base has other checksums. eco/status_overrun, release 1.3's
# change on release 1.2's base, is kept as its record: its patch no longer
# applies to rtl/, which holds its function, and its checksums are release
# 1.2's, so no target applies it by default.

ECO ?=
ECO_CHANGE ?= eco/$(ECO)/change.tcl
ECO_THREADS := 4
ECO_VARIANT = eco_$(ECO)
ECO_STAGES := apply route fill
ECO_SCRIPTS := flow/eco/change_reader.tcl flow/eco/cell_guard.tcl $(addprefix flow/eco/,$(addsuffix .tcl,$(ECO_STAGES)))
ECO_SIGNOFF_SUBSET := frozen,equiv,routing,slack,drc,lvs
ECO_SIGNOFF_OUT := build/signoff_eco
ECO_SIGNOFF_JOBS := $(ECO_THREADS)
ECO_PATCH ?= eco/$(ECO)/rtl.patch
ECO_BASE_SUMS = eco/$(ECO)/base.sha256

ECO_BAND_BASE ?= $(BAND_RESULTS)
ECO_BAND_OUT = $(BAND_BUILD)/eco/$(ECO)
ECO_BAND_WORK = $(ROOT)/$(ECO_BAND_OUT)/orfs
ECO_BAND_RESULTS = $(ECO_BAND_WORK)/results/asap7/$(BAND)/$(ECO_VARIANT)
ECO_BAND_START ?= $(BAND_FINAL)/$(BAND).def
ECO_BAND_SYNTH_DIR = $(ECO_BAND_OUT)/synth
ECO_BAND_SYNTH = $(if $(wildcard $(ECO_PATCH)),$(ECO_BAND_SYNTH_DIR)/synth.v,$(BAND_BUILD)/synth.v)

ECO_TOP_BASE ?= $(TOP_RESULTS)
ECO_TOP_OUT = $(TOP_BUILD)/eco/$(ECO)
ECO_TOP_WORK = $(ROOT)/$(ECO_TOP_OUT)/orfs
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_TOP_START ?= $(TOP_FINAL)/$(TOP).def
ECO_TOP_SYNTH_DIR = $(ECO_TOP_OUT)/synth
ECO_TOP_SYNTH = $(if $(wildcard $(ECO_PATCH)),$(ECO_TOP_SYNTH_DIR)/$(TOP).v,$(TOP_BUILD)/synth/$(TOP).v)

ECO_BAND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(BAND)/config.mk \
  WORK_HOME=$(ECO_BAND_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  SYNTH_NETLIST_FILES=$(ROOT)/$(BAND_BUILD)/synth.v \
  SDC_FILE=$(ROOT)/$(BAND_BUILD)/synth.sdc \
  LPM_OUTLINE=$(ROOT)/$(BAND_BUILD)/outline.mk \
  LPM_BAND_SDC=$(ROOT)/$(BAND_SDC) LPM_BAND_SHIFT_SDC=$(ROOT)/$(BAND_SHIFT_SDC) LPM_HOLD_DELAY_CELLS=1 \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS)

ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(TOP)/back_end.mk \
  WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  SYNTH_NETLIST_FILES=$(ROOT)/$(TOP_BUILD)/synth/$(TOP).v \
  SDC_FILE=$(ROOT)/$(TOP_BUILD)/synth/$(TOP).sdc \
  LPM_BAND_LEF=$(abspath $(TOP_BAND_LEF)) LPM_BAND_LIB=$(abspath $(TOP_BAND_LIB)) \
  LPM_BAND_LIB_FAST=$(abspath $(TOP_BAND_LIB_FAST)) LPM_BAND_GDS=$(abspath $(TOP_BAND_GDS)) \
  LPM_TOP_SDC=$(ROOT)/$(TOP_SDC) LPM_TOP_SHIFT_SDC=$(ROOT)/$(TOP_SHIFT_SDC) \
  LPM_BAND_FIGURES=$(ROOT)/$(TOP_BAND_FIGURES) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS)

# the base's files whose checksums an ECO run must leave as they are:
# level, base results folder
eco_base_files = $(wildcard $(2)/6_final.* $(2)/6_1_fill.* $(2)/5_2_route.odb \
  $(BUILD)/$(1)/final/* $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_*.lib)

# starts an ECO run of a level: output folder, base results folder, variant
# results folder, level. The base's database and constraints are copied in
# as the variant's start.
eco_start = test -n "$(ECO)" || { echo "eco: give ECO=NAME, for eco/NAME/change.tcl"; exit 1; }; \
  rm -rf $(1)/orfs $(1)/logs; mkdir -p $(1)/logs $(3); \
  sha256sum $(call eco_base_files,$(4),$(2)) > $(1)/base.sha256; \
  cp $(2)/6_final.odb $(3)/eco_0_base.odb; \
  cp $(2)/6_final.sdc $(3)/eco_0_base.sdc; \
  cp $(2)/6_final.sdc $(3)/6_1_fill.sdc; \
  : > $(1)/stage_times.txt

# stops unless the base has the checksums that the description lists
eco_base_check = if [ -f $(ECO_BASE_SUMS) ]; then \
  sha256sum --check --strict $(ECO_BASE_SUMS) \
  || { echo "eco: the base differs from $(ECO_BASE_SUMS); stopped"; exit 1; }; \
  echo "eco: base as in $(ECO_BASE_SUMS)"; fi

# runs one ECO stage script or flow step into its log and times it: output
# folder, log name, command
eco_timed = start=$$($(STAGE_CLOCK)); $(3) > $(1)/logs/$(2).log 2>&1; status=$$?; \
  echo "$(2) $$(( $$($(STAGE_CLOCK)) - start )) s" >> $(1)/stage_times.txt; \
  grep -E '^eco:|FLW-0[0-9]+|ERROR|Error' $(1)/logs/$(2).log; exit $$status

# runs one stage script of flow/eco: output folder, stage, ORFS call
eco_stage = $(call eco_timed,$(1),$(2),LPM_ECO_CHANGE=$(ROOT)/$(ECO_CHANGE) \
  $(3) run RUN_SCRIPT=$(ROOT)/flow/eco/$(2).tcl RUN_LOG_NAME_STEM=eco_$(2))

# copies the variant's final views next to its change record: output
# folder, variant results folder, level
eco_views = cp $(2)/6_final.def $(1)/$(3).def; cp $(2)/6_final.v $(1)/$(3).v; \
  cp $(2)/6_final.spef $(1)/$(3)_ss.spef; cp $(2)/6_final.spef $(1)/$(3)_ff.spef; \
  cp $(2)/6_final.gds $(1)/$(3).gds; cp $(2)/eco_nets.txt $(1)/eco_nets.txt; \
  cp $(ECO_CHANGE) $(1)/change.tcl

.PHONY: eco-band eco-top eco-synth-band eco-synth-top eco-signoff-band eco-signoff-top eco-test

eco-band: $(ECO_BAND_OUT)/$(BAND).gds
eco-top: $(ECO_TOP_OUT)/$(TOP).gds

# The partition's ECO. Its final step's parasitics serve both corners, as
# in the base (one set of extraction rules on ASAP7).

$(ECO_BAND_OUT)/stamps/eco.sha: FORCE
	@test -n "$(ECO)" || { echo "eco: give ECO=NAME, for eco/NAME/change.tcl"; exit 1; }
	@$(STAMP) $@ $(ECO_CHANGE) $(ECO_SCRIPTS) flow/$(BAND)/config.mk \
	  $(ECO_BAND_BASE)/6_final.odb $(ECO_BAND_BASE)/6_final.sdc --product $(ECO_BAND_OUT)/$(BAND).gds

$(ECO_BAND_OUT)/$(BAND).gds: $(ECO_BAND_OUT)/stamps/eco.sha
	$(call eco_start,$(ECO_BAND_OUT),$(ECO_BAND_BASE),$(ECO_BAND_RESULTS),$(BAND))
	$(call eco_stage,$(ECO_BAND_OUT),apply,$(ECO_BAND_ORFS))
	$(call eco_stage,$(ECO_BAND_OUT),route,$(ECO_BAND_ORFS))
	$(call eco_stage,$(ECO_BAND_OUT),fill,$(ECO_BAND_ORFS))
	$(call eco_timed,$(ECO_BAND_OUT),final,$(ECO_BAND_ORFS) do-6_report)
	$(call eco_timed,$(ECO_BAND_OUT),gds,$(ECO_BAND_ORFS) do-gds)
	cp $(ECO_BAND_WORK)/reports/asap7/$(BAND)/$(ECO_VARIANT)/eco_route_drc.rpt $(ECO_BAND_OUT)/route_drc.rpt
	$(call eco_views,$(ECO_BAND_OUT),$(ECO_BAND_RESULTS),$(BAND))
	sha256sum --check --quiet $(ECO_BAND_OUT)/base.sha256
	@echo "eco: base files unchanged ($$(wc -l < $(ECO_BAND_OUT)/base.sha256) checked)"

# The top's ECO, with the base partition's views and GDS

$(ECO_TOP_OUT)/stamps/eco.sha: FORCE | $(TOP_BUILD)/final/$(TOP).gds
	@test -n "$(ECO)" || { echo "eco: give ECO=NAME, for eco/NAME/change.tcl"; exit 1; }
	@$(STAMP) $@ $(ECO_CHANGE) $(ECO_SCRIPTS) $(TOP_BACK_CONFIG) flow/$(TOP)/final_prepare.tcl \
	  $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_BASE)/6_final.sdc $(TOP_BAND_GDS) $(wildcard $(ECO_BASE_SUMS)) \
	  --product $(ECO_TOP_OUT)/$(TOP).gds

$(ECO_TOP_OUT)/$(TOP).gds: $(ECO_TOP_OUT)/stamps/eco.sha
	@$(call eco_base_check)
	$(call eco_start,$(ECO_TOP_OUT),$(ECO_TOP_BASE),$(ECO_TOP_RESULTS),$(TOP))
	$(call eco_stage,$(ECO_TOP_OUT),apply,$(ECO_TOP_ORFS))
	$(call eco_stage,$(ECO_TOP_OUT),route,$(ECO_TOP_ORFS))
	$(call eco_stage,$(ECO_TOP_OUT),fill,$(ECO_TOP_ORFS))
	$(call eco_timed,$(ECO_TOP_OUT),final,$(ECO_TOP_ORFS) do-6_report)
	$(call eco_timed,$(ECO_TOP_OUT),gds,$(ECO_TOP_ORFS) do-gds)
	cp $(ECO_TOP_WORK)/reports/asap7/$(TOP)/$(ECO_VARIANT)/eco_route_drc.rpt $(ECO_TOP_OUT)/route_drc.rpt
	$(call eco_views,$(ECO_TOP_OUT),$(ECO_TOP_RESULTS),$(TOP))
	sha256sum --check --quiet $(ECO_TOP_OUT)/base.sha256
	@echo "eco: base files unchanged ($$(wc -l < $(ECO_TOP_OUT)/base.sha256) checked)"

# Functional changes: the patched copy of the sources, synthesized as the
# base is (tools/tools.mk, mk/flow_top.mk). The file lists are the base's.

# copies rtl/, tb/ and design.json into a folder, applies the ECO's patch
# there and points the copy's design.json at the copy
eco_patched_copy = test -f $(ECO_PATCH) || { echo "eco: no patch $(ECO_PATCH)"; exit 1; }; \
  rm -rf $(1); mkdir -p $(1); cp -r rtl tb design.json $(1)/; \
  patch --directory=$(1) -p1 --forward --batch --no-backup-if-mismatch < $(ECO_PATCH) \
  && $(FLOW_PYTHON) scripts/flow/eco_design.py $(1)/design.json --prefix $(1)

ECO_SOURCES = design.json $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.sv tb/vectors/*))

eco-synth-band:
	$(call eco_patched_copy,$(ECO_BAND_OUT)/src)
	mkdir -p $(ECO_BAND_SYNTH_DIR)
	printf '%s\n' $(abspath $(addprefix $(ECO_BAND_OUT)/src/,$(BAND_RTL))) > $(ECO_BAND_SYNTH_DIR)/files.f
	cp $(BAND_SDC) $(ECO_BAND_SYNTH_DIR)/synth.sdc
	$(SYNTH_EXE) $(SYNTH_SCRIPT) $(BAND) $(ECO_BAND_SYNTH_DIR)/files.f $(ECO_BAND_SYNTH_DIR)/synth.sdc \
	  $(ECO_BAND_SYNTH_DIR) $(ECO_THREADS) rst_n "$(BAND_MACROS)" "$(BAND_KEPT_MODULES)" \
	  > $(ECO_BAND_SYNTH_DIR)/synth.log 2>&1
	test -s $(ECO_BAND_SYNTH_DIR)/synth.v

# The top's patched copy, redone when the patch or a copied file changes
.PHONY: eco-src-top
eco-src-top: $(ECO_TOP_OUT)/src/design.json

$(ECO_TOP_OUT)/stamps/src.sha: FORCE
	@test -n "$(ECO)" || { echo "eco: give ECO=NAME, for eco/NAME/rtl.patch"; exit 1; }
	@$(STAMP) $@ $(ECO_PATCH) $(ECO_SOURCES) scripts/flow/eco_design.py --product $(ECO_TOP_OUT)/src/design.json

$(ECO_TOP_OUT)/src/design.json: $(ECO_TOP_OUT)/stamps/src.sha
	$(call eco_patched_copy,$(ECO_TOP_OUT)/src)

eco-synth-top: $(ECO_TOP_SYNTH_DIR)/$(TOP).v

$(ECO_TOP_OUT)/stamps/synth.sha: $(ECO_TOP_OUT)/src/design.json FORCE
	@test -n "$(ECO)" || { echo "eco: give ECO=NAME, for eco/NAME/rtl.patch"; exit 1; }
	@$(STAMP) $@ $(addprefix $(ECO_TOP_OUT)/src/,$(TOP_RTL)) $(TOP_SDC) $(TOP_BAND_LIB) $(TOP_SYNTH_SCRIPT) \
	  --product $(ECO_TOP_SYNTH_DIR)/$(TOP).v

$(ECO_TOP_SYNTH_DIR)/$(TOP).v: $(ECO_TOP_OUT)/stamps/synth.sha
	mkdir -p $(ECO_TOP_SYNTH_DIR)
	printf '%s\n' $(abspath $(addprefix $(ECO_TOP_OUT)/src/,$(TOP_RTL))) > $(ECO_TOP_SYNTH_DIR)/files.f
	cp $(TOP_SDC) $(ECO_TOP_SYNTH_DIR)/$(TOP).sdc
	$(SYNTH_EXE) $(TOP_SYNTH_SCRIPT) $(TOP) $(ECO_TOP_SYNTH_DIR)/files.f $(ECO_TOP_SYNTH_DIR)/$(TOP).sdc \
	  $(ECO_TOP_SYNTH_DIR) $(ECO_THREADS) rst_n "$(abspath $(TOP_BAND_LIB))" "" \
	  > $(ECO_TOP_SYNTH_DIR)/synth.log 2>&1
	cp $(ECO_TOP_SYNTH_DIR)/synth.v $(ECO_TOP_SYNTH_DIR)/$(TOP).v

# Sign-off of an ECO variant: the frozen subset, with its own output folder.
# The start DEF is the base's final DEF unless ECO_BAND_START or
# ECO_TOP_START names another. The reference netlist is the patched copy's
# where the ECO has a patch, else the base's.

eco-signoff-band:
	@test -n "$(ECO)" || { echo "eco: give ECO=NAME"; exit 1; }
	$(SIGNOFF) run signoff/$(BAND)_eco.toml -j $(ECO_SIGNOFF_JOBS) -D eco=$(ECO) -D start=$(ECO_BAND_START) \
	  -D synth=$(ECO_BAND_SYNTH) \
	  --only $(ECO_SIGNOFF_SUBSET) --out $(ECO_SIGNOFF_OUT)/$(BAND)

eco-signoff-top:
	@test -n "$(ECO)" || { echo "eco: give ECO=NAME"; exit 1; }
	$(SIGNOFF) run signoff/$(TOP)_eco.toml -j $(ECO_SIGNOFF_JOBS) -D eco=$(ECO) -D start=$(ECO_TOP_START) \
	  -D synth=$(ECO_TOP_SYNTH) \
	  --only $(ECO_SIGNOFF_SUBSET) --out $(ECO_SIGNOFF_OUT)/$(TOP)

# Tests of the change reader: good and refused descriptions
eco-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/eco
