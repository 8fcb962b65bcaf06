# Flat timing and clock report of both levels, and the IR drop of both levels added (flat-timing, flat-clock, ir-sum)
#
# The top is taken once its routed netlist exists; until then the partition
# is timed alone, and its ports stand for the top. Each timing session loads
# one mode at one corner: make -j4 flat-timing runs the four side by side.

FLOW_HOME ?= /opt/orfs/flow
FLAT_PYTHON ?= python3
FLAT_BUILD ?= $(BUILD)/flat
FLAT_THREADS ?= 1
FLAT_PATHS ?= 10

# Timer: OpenSTA by default, as sign-off times; tools/ may add others, which
# FLAT_ENGINE names.
FLAT_ENGINE ?= sta
FLAT_RUN_sta = sta -no_splash -threads $(FLAT_THREADS) -exit
-include $(wildcard tools/*/flat.mk)
FLAT_RUN = $(FLAT_RUN_$(FLAT_ENGINE))

# Levels
FLAT_BLOCK := lpm_band
FLAT_BLOCK_NETLIST ?= $(BUILD)/lpm_band/final/lpm_band.v
FLAT_BLOCK_SPEF_ss ?= $(BUILD)/lpm_band/final/lpm_band_ss.spef
FLAT_BLOCK_SPEF_ff ?= $(BUILD)/lpm_band/final/lpm_band_ff.spef
FLAT_TOP_NETLIST ?= $(BUILD)/lpm_top/final/lpm_top.v
FLAT_TOP_SPEF_ss ?= $(BUILD)/lpm_top/final/lpm_top_ss.spef
FLAT_TOP_SPEF_ff ?= $(BUILD)/lpm_top/final/lpm_top_ff.spef
FLAT_DESIGN ?= $(if $(wildcard $(FLAT_TOP_NETLIST)),lpm_top,$(FLAT_BLOCK))

ifeq ($(FLAT_DESIGN),$(FLAT_BLOCK))
FLAT_NETLISTS := $(FLAT_BLOCK_NETLIST)
flat_spef = $(FLAT_BLOCK_SPEF_$(1))
else
FLAT_NETLISTS := $(FLAT_BLOCK_NETLIST) $(FLAT_TOP_NETLIST)
flat_spef = $(FLAT_TOP_SPEF_$(1))
endif
FLAT_SDC_func ?= constraints/$(FLAT_DESIGN).sdc
FLAT_SDC_shift ?= constraints/$(FLAT_DESIGN)_shift.sdc

# Liberty of one corner (SS or FF): the kit's three flavours, as the flows
# read them, and the SRAMs' typical views, which serve both corners.
FLAT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SRAMS := fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64
flat_liberty = $(foreach vt,L R SL,$(FLAT_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(foreach sram,$(FLAT_SRAMS),$(FLAT_NLDM)/$(sram).lib)

# the inputs of one session: mode, corner tag (ss or ff)
FLAT_CORNER_ss := SS
FLAT_CORNER_ff := FF
flat_inputs = FLAT_TOP=$(FLAT_DESIGN) FLAT_BLOCK=$(FLAT_BLOCK) FLAT_MODE=$(1) \
  FLAT_CORNER=$(FLAT_CORNER_$(2)) FLAT_LIBERTY="$(call flat_liberty,$(FLAT_CORNER_$(2)))" \
  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEF=$(call flat_spef,$(2)) \
  FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF_$(2)) FLAT_SDC=$(FLAT_SDC_$(1))

FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff

.PHONY: flat-timing flat-clock ir-sum spare-leakage through-slack FORCE
FORCE:

# Timing: one session a mode and corner, then the report through the
# pending gate, which fails on negative or missing slack
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/timing/$(session).txt)
	$(GATE) $(FLAT_PYTHON) scripts/flat/timing_report.py $^ --out $(FLAT_BUILD)/flat_timing.txt

$(FLAT_BUILD)/timing/%.txt: FORCE
	@test -n "$(FLAT_RUN)" || { echo "flat timing: no timer for FLAT_ENGINE=$(FLAT_ENGINE)"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat timing $* of $(FLAT_DESIGN) ($(FLAT_ENGINE)), log $(@D)/$*.log"
	@$(call flat_inputs,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	FLAT_OUT=$@ FLAT_PATHS=$(FLAT_PATHS) \
	  $(FLAT_RUN) scripts/flat/flat_timing.tcl > $(@D)/$*.log 2>&1; \
	status=$$?; grep -E '^(FLAT-ERROR|flat timing)' $(@D)/$*.log; \
	test $$status -eq 0 -a -s $@ || { echo "flat timing $*: failed, see $(@D)/$*.log"; exit 1; }

# Clock: arrivals in func, nominal and derated, at SS and at FF, one session
# a corner, then a report of each (flat_clock.txt at SS, flat_clock_ff.txt),
# through the pending gate as the other own reports
flat-clock: $(FLAT_BUILD)/clock/arrivals_ss.tsv $(FLAT_BUILD)/clock/arrivals_ff.tsv
	status=0; \
	$(GATE) $(FLAT_PYTHON) scripts/flat/clock_report.py $(FLAT_BUILD)/clock/arrivals_ss.tsv --corner SS \
	  --out $(FLAT_BUILD)/flat_clock.txt || status=1; \
	$(GATE) $(FLAT_PYTHON) scripts/flat/clock_report.py $(FLAT_BUILD)/clock/arrivals_ff.tsv --corner FF \
	  --out $(FLAT_BUILD)/flat_clock_ff.txt || status=1; \
	exit $$status

$(FLAT_BUILD)/clock/arrivals_%.tsv: FORCE
	@test -n "$(FLAT_RUN)" || { echo "flat clock: no timer for FLAT_ENGINE=$(FLAT_ENGINE)"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat clock $* of $(FLAT_DESIGN) ($(FLAT_ENGINE)), log $(@D)/arrivals_$*.log"
	@$(call flat_inputs,func,$*) FLAT_CLOCK=clk_core FLAT_OUT=$@ \
	  $(FLAT_RUN) scripts/flat/flat_clock.tcl > $(@D)/arrivals_$*.log 2>&1; \
	status=$$?; grep -E '^(FLAT-ERROR|flat clock)' $(@D)/arrivals_$*.log; \
	test $$status -eq 0 -a -s $@ || { echo "flat clock $*: failed, see $(@D)/arrivals_$*.log"; exit 1; }

# IR drop: the top's drop at the partitions' pins plus the partition's worst,
# from the two levels' sign-off runs. ir-keep copies each rail's voltages and
# log out of the sign-off folders (a sign-off run empties its folder, and a
# copy of the project for sign-off's faults holds only their reports);
# ir-sum reads the kept copies, through the pending gate.
FLAT_SIGNOFF_TOP_IR ?= $(BUILD)/signoff/lpm_top/ir
FLAT_SIGNOFF_BLOCK_IR ?= $(BUILD)/signoff/lpm_band/ir
FLAT_TOP_IR ?= $(FLAT_BUILD)/ir/lpm_top
FLAT_BLOCK_IR ?= $(FLAT_BUILD)/ir/lpm_band

.PHONY: ir-keep
ir-keep:
	rm -rf $(FLAT_TOP_IR) $(FLAT_BLOCK_IR)
	mkdir -p $(FLAT_TOP_IR) $(FLAT_BLOCK_IR)
	for net in VDD VSS; do \
	  for part in voltage.csv log; do \
	    cp $(FLAT_SIGNOFF_TOP_IR)/$$net.$$part $(FLAT_TOP_IR)/ || exit 1; \
	    cp $(FLAT_SIGNOFF_BLOCK_IR)/$$net.$$part $(FLAT_BLOCK_IR)/ || exit 1; \
	  done; \
	done

ir-sum:
	mkdir -p $(FLAT_BUILD)
	$(GATE) $(FLAT_PYTHON) scripts/flat/ir_sum.py --top-ir $(FLAT_TOP_IR) --band-ir $(FLAT_BLOCK_IR) \
	  --out $(FLAT_BUILD)/ir_sum.txt

# Leakage of the spare cells at SS, a partition's, the top's and the whole
# design's, from the final netlists
spare-leakage:
	@test -n "$(FLAT_RUN)" || { echo "spare leakage: no timer for FLAT_ENGINE=$(FLAT_ENGINE)"; exit 1; }
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/spare_leakage.txt
	@$(call flat_inputs,func,ss) FLAT_OUT=$(FLAT_BUILD)/spare_leakage.txt \
	  $(FLAT_RUN) scripts/flat/spare_leakage.tcl > $(FLAT_BUILD)/spare_leakage.log 2>&1; \
	status=$$?; grep -E '^(FLAT-ERROR|flat spare)' $(FLAT_BUILD)/spare_leakage.log; \
	test $$status -eq 0 -a -s $(FLAT_BUILD)/spare_leakage.txt || { echo "spare leakage: failed, see $(FLAT_BUILD)/spare_leakage.log"; exit 1; }
	cat $(FLAT_BUILD)/spare_leakage.txt

# Worst slack through named pins of one level, mode func, at SS and at FF:
# make through-slack FLAT_DESIGN=lpm_band FLAT_THROUGH="a/B c/Y" [FLAT_BLOCK_NETLIST=...]
# (the ECO trials compare a base with its variant this way)
FLAT_THROUGH ?=
THROUGH_OUT ?= $(FLAT_BUILD)/through
through-slack:
	@test -n "$(FLAT_THROUGH)" || { echo "through slack: give FLAT_THROUGH"; exit 1; }
	@mkdir -p $(THROUGH_OUT)
	@$(call through_session,ss)
	@$(call through_session,ff)

# one corner's session of through-slack: ss or ff
through_session = rm -f $(THROUGH_OUT)/$(1).txt; \
  $(call flat_inputs,func,$(1)) FLAT_OUT=$(THROUGH_OUT)/$(1).txt FLAT_THROUGH="$(FLAT_THROUGH)" \
  $(FLAT_RUN) scripts/flat/through_slack.tcl > $(THROUGH_OUT)/$(1).log 2>&1; \
  test -s $(THROUGH_OUT)/$(1).txt || { grep FLAT-ERROR $(THROUGH_OUT)/$(1).log; \
  echo "through slack: failed, see $(THROUGH_OUT)/$(1).log"; exit 1; }; \
  cat $(THROUGH_OUT)/$(1).txt

# Clock-gating checks of the partition's SRAM clock gates: worst setup and
# hold slack at each gate's enable, func at SS and FF, then the report of
# the worst enable of each check and corner through the pending gate, which
# fails on negative slack or on a missing or unparsed line
SRAM_GATE_ENABLES := u_capture_ram.u_gate.u_icg/ENA u_partner_ram.u_gate.u_icg/ENA \
  g_lane[0].u_bank.u_write_gate.u_icg/ENA g_lane[0].u_bank.u_read_gate.u_icg/ENA \
  g_lane[1].u_bank.u_write_gate.u_icg/ENA g_lane[1].u_bank.u_read_gate.u_icg/ENA
SRAM_GATE_OUT := $(FLAT_BUILD)/sram_gates

.PHONY: sram-gate-slack
sram-gate-slack:
	$(MAKE) --no-print-directory through-slack FLAT_DESIGN=lpm_band \
	  FLAT_THROUGH="$(SRAM_GATE_ENABLES)" THROUGH_OUT=$(SRAM_GATE_OUT)
	$(GATE) $(FLAT_PYTHON) scripts/flat/sram_gate_report.py --ss $(SRAM_GATE_OUT)/ss.txt \
	  --ff $(SRAM_GATE_OUT)/ff.txt --enables "$(SRAM_GATE_ENABLES)" --out $(FLAT_BUILD)/sram_gates.txt

# The base grade: the same layouts timed in func at 1.171875 GHz, from a copy
# of the top's constraints with clk_core's period at 0.853333 ns
FLAT_BASE_BUILD ?= $(BUILD)/flat_base
FLAT_BASE_PERIOD_PS := 853.333

.PHONY: flat-timing-base-grade
flat-timing-base-grade:
	mkdir -p $(FLAT_BASE_BUILD)
	sed 's/^set core_period .*/set core_period $(FLAT_BASE_PERIOD_PS)/' constraints/lpm_top.sdc \
	  > $(FLAT_BASE_BUILD)/lpm_top.sdc
	grep -qx 'set core_period $(FLAT_BASE_PERIOD_PS)' $(FLAT_BASE_BUILD)/lpm_top.sdc
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(FLAT_BASE_BUILD) \
	  FLAT_SDC_func=$(FLAT_BASE_BUILD)/lpm_top.sdc FLAT_SESSIONS="func_ss func_ff"
