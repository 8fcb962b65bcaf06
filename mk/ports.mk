# Port bench of the top (tests/ports): three runs, each on one rule of the
# interface that a port fault of the top broke
#
# sim-ports builds the bench against the present RTL and passes when every
# run ends with BENCH PASS and no line reports a failure. sim-ports-before
# builds it against the RTL before the mend of those faults, from copies of
# the five changed files with tests/cases/ports/rtl_before_mend.patch, and
# passes only when every run fails on its rule: its last line is BENCH FAIL,
# a line starts with "ERROR cycle" (the rule's own verdict, not the bench's
# set-up) and no line reports a simulator error.

PORTS_DIR ?= $(BUILD)/ports
PORTS_RUNS := grid_publish busy_stop reset_assert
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

.PHONY: sim-ports sim-ports-before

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

# One line a run: name, verdict, wall time. $(1) is the build (present or
# before), $(2) 1 when every run must fail.
define ports_runs
	@failed=0; \
	for run in $(PORTS_RUNS); do \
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
	  awk -v run=$$run -v verdict=$$verdict -v start=$$start -v end=$$end \
	    'BEGIN { printf "%-13s %-6s %7.2f s\n", run, verdict, end - start }'; \
	  if [ $$verdict != pass ]; then grep -m 1 '^ERROR' $$log; fi; \
	done; \
	exit $$failed
endef

sim-ports: $(PORTS_DIR)/present/simv
	$(call ports_runs,present,0)

sim-ports-before: $(PORTS_DIR)/before/simv
	$(call ports_runs,before,1)
