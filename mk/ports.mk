# Port bench of the top (tests/ports): four runs, each on one rule of the
# interface that a port fault of the top broke
#
# sim-ports builds the bench against the present RTL and passes when every
# run ends with BENCH PASS and no line reports a failure. sim-ports-before
# builds it against the RTL before the mend of those faults, from copies of
# the five changed files with tests/cases/ports/rtl_before_mend.patch, and
# passes only when each of the three runs on the mended rules fails on its
# rule: its last line is BENCH FAIL, a line starts with "ERROR cycle" (the
# rule's own verdict, not the bench's set-up) and no line reports a simulator
# error. sim-ports-faults builds the bench against the RTL with one fault of
# tests/cases/ports/NAME.patch at a time and passes only when the fault's run
# fails in the same way.

PORTS_DIR ?= $(BUILD)/ports
PORTS_RUNS := grid_publish busy_stop reset_assert register_reset
PORTS_BENCH := tests/ports/ports_tb.sv
PORTS_PATCH := tests/cases/ports/rtl_before_mend.patch
PORTS_CHANGED := ingress lpm_top readout rst_sync seq
PORTS_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3
# clk_core's period in ns, from design.json as the sign-off bench reads it
PORTS_PERIOD_NS = $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')

PORTS_COMMON := rtl/common/lpm_pkg.sv $(filter-out rtl/common/lpm_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PORTS_RTL := $(PORTS_COMMON) $(sort $(wildcard rtl/band/*.sv)) $(sort $(wildcard rtl/top/*.sv))
PORTS_MODELS := $(sort $(wildcard tb/models/*.sv))
PORTS_BEFORE_COPIES := $(foreach unit,$(PORTS_CHANGED),$(PORTS_DIR)/before/$(unit).sv)
PORTS_BEFORE_RTL := $(filter-out $(foreach unit,$(PORTS_CHANGED),rtl/top/$(unit).sv),$(PORTS_RTL)) \
  $(PORTS_BEFORE_COPIES)

# faults that a run must find: NAME, its unit in rtl/top and the run
PORTS_FAULTS := last_cycles_no_reset
PORTS_FAULT_UNIT_last_cycles_no_reset := seq
PORTS_FAULT_RUN_last_cycles_no_reset := register_reset

.PHONY: sim-ports sim-ports-before sim-ports-faults

$(PORTS_DIR)/present/simv: $(PORTS_RTL) $(PORTS_MODELS) $(PORTS_BENCH)
	mkdir -p $(@D)
	$(VERILATOR) $(PORTS_FLAGS) --top-module ports_tb --Mdir $(@D) -o simv $^ \
	  > $(@D).build.log 2>&1 || { tail -n 20 $(@D).build.log; exit 1; }

# One copy a changed file: its own section of the patch, applied with the
# output on stdout, since patch refuses an output path through the build
# folder's link.
$(PORTS_DIR)/before/%.sv: rtl/top/%.sv $(PORTS_PATCH)
	mkdir -p $(@D)
	awk -v file=rtl/top/$*.sv '/^diff --git / { keep = ($$3 == "a/" file) } keep' $(PORTS_PATCH) > $@.patch
	test -s $@.patch
	patch -s -p1 -o - rtl/top/$*.sv < $@.patch > $@.tmp && mv $@.tmp $@

$(PORTS_DIR)/before/simv: $(PORTS_BEFORE_RTL) $(PORTS_MODELS) $(PORTS_BENCH)
	mkdir -p $(@D)
	$(VERILATOR) $(PORTS_FLAGS) --top-module ports_tb --Mdir $(@D) -o simv $^ \
	  > $(@D).build.log 2>&1 || { tail -n 20 $(@D).build.log; exit 1; }

# One build a fault: the bench against the RTL with that unit's copy patched
define ports_fault
$(PORTS_DIR)/fault_$(1)/$(PORTS_FAULT_UNIT_$(1)).sv: rtl/top/$(PORTS_FAULT_UNIT_$(1)).sv tests/cases/ports/$(1).patch
	mkdir -p $$(@D)
	patch -s -p1 -o - rtl/top/$(PORTS_FAULT_UNIT_$(1)).sv < tests/cases/ports/$(1).patch > $$@.tmp && mv $$@.tmp $$@

$(PORTS_DIR)/fault_$(1)/simv: $(filter-out rtl/top/$(PORTS_FAULT_UNIT_$(1)).sv,$(PORTS_RTL)) \
  $(PORTS_DIR)/fault_$(1)/$(PORTS_FAULT_UNIT_$(1)).sv $(PORTS_MODELS) $(PORTS_BENCH)
	$$(VERILATOR) $$(PORTS_FLAGS) --top-module ports_tb --Mdir $$(@D) -o simv $$^ \
	  > $$(@D).build.log 2>&1 || { tail -n 20 $$(@D).build.log; exit 1; }
endef

$(foreach fault,$(PORTS_FAULTS),$(eval $(call ports_fault,$(fault))))

# One line a run: name, verdict, wall time. $(1) is the build (present,
# before or fault_NAME), $(2) 1 when every run must fail, $(3) the runs.
define ports_runs
	@failed=0; \
	for run in $(3); do \
	  log=$(PORTS_DIR)/$(1)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(PORTS_DIR)/$(1)/simv +test=$$run +period_ns=$(PORTS_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    verdict=pass; \
	  elif [ "$$last" = "BENCH FAIL" ] && grep -q '^ERROR cycle' $$log && ! grep -q '%Error' $$log; then \
	    verdict=fail; \
	  else \
	    verdict=broken; \
	  fi; \
	  if [ "$(2)" = 1 ]; then \
	    [ $$verdict = fail ] || failed=1; \
	  else \
	    [ $$verdict = pass ] || failed=1; \
	  fi; \
	  awk -v run=$(1)/$$run -v verdict=$$verdict -v start=$$start -v end=$$end \
	    'BEGIN { printf "%-42s %-6s %7.2f s\n", run, verdict, end - start }'; \
	  if [ $$verdict != pass ]; then grep -m 1 '^ERROR' $$log; fi; \
	done; \
	exit $$failed
endef

sim-ports: $(PORTS_DIR)/present/simv
	$(call ports_runs,present,0,$(PORTS_RUNS))

# The mend did not touch the register reset, so register_reset is not among
# the runs that must fail here.
sim-ports-before: $(PORTS_DIR)/before/simv
	$(call ports_runs,before,1,grid_publish busy_stop reset_assert)

define ports_fault_runs
sim-ports-faults: sim-ports-fault-$(1)
.PHONY: sim-ports-fault-$(1)
sim-ports-fault-$(1): $(PORTS_DIR)/fault_$(1)/simv
	$$(call ports_runs,fault_$(1),1,$(PORTS_FAULT_RUN_$(1)))
endef

$(foreach fault,$(PORTS_FAULTS),$(eval $(call ports_fault_runs,$(fault))))
