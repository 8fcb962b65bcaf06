# RTL benches in Verilator, run the way sign-off runs them

SIM_DIR ?= $(BUILD)/sim
SIM_THREADS ?= 3
# clk_core's period in ns, read from design.json, as sign-off runs the bench
SIM_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')
ifeq ($(SIM_PERIOD_NS),)
$(error mk/sim.mk: no clk_core period_ns in design.json)
endif
VERILATOR ?= verilator

SIM_RTL_COMMON := rtl/common/lpm_pkg.sv $(filter-out rtl/common/lpm_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SIM_RTL_BAND := $(sort $(wildcard rtl/band/*.sv))
SIM_RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS := $(sort $(wildcard tb/models/*.sv))
SIM_VECTORS := $(sort $(wildcard tb/vectors/*.hex))

# one entry per run; the long run is not part of the sign-off bench
SIM_BAND_RUNS := rounds faults
SIM_TOP_RUNS := regs workload single average frames full clear stop reset first_access overrun
SIM_LONG_RUNS := full_long

SIM_VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS)

.PHONY: sim-band sim-top sim-long

$(SIM_DIR)/lpm_band_tb/simv: $(SIM_RTL_COMMON) $(SIM_RTL_BAND) $(SIM_MODELS) tb/lpm_band_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) --top-module lpm_band_tb --Mdir $(@D) -o simv $^ > $(@D).build.log 2>&1

$(SIM_DIR)/lpm_top_tb/simv: $(SIM_RTL_COMMON) $(SIM_RTL_BAND) $(SIM_RTL_TOP) $(SIM_MODELS) tb/lpm_top_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) --top-module lpm_top_tb --Mdir $(@D) -o simv $^ > $(@D).build.log 2>&1

# A run passes when its last line before the simulator's own report is
# BENCH PASS and no line reports a failure.
define sim_runs
	@failed=0; \
	for run in $(2); do \
	  log=$(SIM_DIR)/$(1)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/$(1)/simv +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; \
	    failed=1; \
	  fi; \
	  awk -v run=$$run -v verdict=$$verdict -v start=$$start -v end=$$end \
	    'BEGIN { printf "%-12s %-5s %7.2f s\n", run, verdict, end - start }'; \
	done; \
	exit $$failed
endef

sim-band: $(SIM_DIR)/lpm_band_tb/simv $(SIM_VECTORS)
	$(call sim_runs,lpm_band_tb,$(SIM_BAND_RUNS))

sim-top: $(SIM_DIR)/lpm_top_tb/simv $(SIM_VECTORS)
	$(call sim_runs,lpm_top_tb,$(SIM_TOP_RUNS))

sim-long: $(SIM_DIR)/lpm_top_tb/simv $(SIM_VECTORS)
	$(call sim_runs,lpm_top_tb,$(SIM_LONG_RUNS))

# Same-cycle check of run overrun (tests/overrun): the top's bench with a
# checker bound into regs, in a build of its own. The bench's trials start at
# an offset measured on release 1.3's RTL; the check fails unless the first
# trial's W1C of result_valid falls in the publish cycle on this RTL.
# OVERRUN_CHECK_SHIFT=N builds a copy of the bench whose start offset is N
# core cycles later, a bad input that the check must fail.
OVERRUN_CHECK_SHIFT ?= 0
OVERRUN_CHECK_SHIFTED := $(filter-out 0,$(OVERRUN_CHECK_SHIFT))
OVERRUN_CHECK_DIR := $(SIM_DIR)/overrun_check$(if $(OVERRUN_CHECK_SHIFTED),_shift$(OVERRUN_CHECK_SHIFT))
OVERRUN_CHECK_BENCH := $(if $(OVERRUN_CHECK_SHIFTED),$(OVERRUN_CHECK_DIR)/lpm_top_tb.sv,tb/lpm_top_tb.sv)
OVERRUN_CHECK_FILES := tests/overrun/overrun_cycle_check.sv tests/overrun/overrun_cycle_bind.sv
# the build's C++ unoptimized: it compiles in about half the time, and the run takes seconds
OVERRUN_CHECK_FLAGS := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: sim-overrun-check

# the shifted copy; stops unless the offset was found and moved
$(SIM_DIR)/overrun_check_shift%/lpm_top_tb.sv: tb/lpm_top_tb.sv
	mkdir -p $(@D)
	perl -pe 's/(localparam int OVERRUN_START_OFFSET = )(\d+)/$$1 . ($$2 + ($*))/e' $< > $@
	! cmp -s $< $@

$(OVERRUN_CHECK_DIR)/simv: $(SIM_RTL_COMMON) $(SIM_RTL_BAND) $(SIM_RTL_TOP) $(SIM_MODELS) $(OVERRUN_CHECK_BENCH) \
  $(OVERRUN_CHECK_FILES)
	mkdir -p $(@D)
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) $(OVERRUN_CHECK_FLAGS) --top-module lpm_top_tb --Mdir $(@D) -o simv $^ \
	  > $(@D).build.log 2>&1

# passes when the bench ends with BENCH PASS and the check with OVERRUN CHECK PASS
sim-overrun-check: $(OVERRUN_CHECK_DIR)/simv $(SIM_VECTORS)
	@log=$(OVERRUN_CHECK_DIR)/overrun.log; \
	$(OVERRUN_CHECK_DIR)/simv +test=overrun +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	grep -e '^overrun' -e '^W1C' -e '^BENCH' -e '^OVERRUN CHECK' $$log; \
	grep -qx 'BENCH PASS' $$log && grep -q '^OVERRUN CHECK PASS' $$log \
	  && ! grep -q -e 'BENCH FAIL' -e 'OVERRUN CHECK FAIL' -e '%Error' $$log
