# Lock-step tests (tests/lockstep): release 1.4's copy of a unit and the
# present one on the same random stimulus, outputs compared every cycle
#
# Each folder tests/lockstep/UNIT holds the bench lockstep_tb.sv (top module
# lockstep_tb), the released copy of the unit (UNIT_r14.sv, written by
# scripts/lockstep/released_unit.py) and files.txt, the RTL files of the
# present unit, one a line. A run passes when its last line is LOCKSTEP PASS.
# Two benches allow for a change of the present unit. The ingress bench
# checks that ig_ready and snap_req are 0 after each edge with assert_rst_n
# low and rst_n high, and lets the outputs that this changes differ until
# both units have loaded their reset values (the bench states which and
# when). The readout bench reads the released copy's GRID at the index
# turned by its result bank writes in a publish pass, so grid_rdata is
# compared in every cycle.
# lockstep-late builds each bench with LOCKSTEP_LATE defined, which delays the
# present unit's outputs by one cycle, and passes only when every such run
# fails: the comparison is seen to catch a unit one cycle late.

LOCKSTEP_DIR ?= $(BUILD)/lockstep
LOCKSTEP_UNITS := $(sort $(patsubst tests/lockstep/%/lockstep_tb.sv,%,$(wildcard tests/lockstep/*/lockstep_tb.sv)))
LOCKSTEP_SEEDS := 1 2 3
LOCKSTEP_CYCLES ?= 200000
LOCKSTEP_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3

# rtl/common and the cell and macro models of tb/models (the clock gate's
# cell among them) come with every unit
LOCKSTEP_COMMON := rtl/common/lpm_pkg.sv $(filter-out rtl/common/lpm_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LOCKSTEP_MODELS := $(sort $(wildcard tb/models/*.sv))
lockstep_files = $(LOCKSTEP_COMMON) $(LOCKSTEP_MODELS) $(shell cat tests/lockstep/$(1)/files.txt) \
  tests/lockstep/$(1)/$(1)_r14.sv tests/lockstep/$(1)/lockstep_tb.sv

.PHONY: lockstep lockstep-late

# one build a unit and variant: UNIT, folder, extra flags
define lockstep_build
$(LOCKSTEP_DIR)/$(2)/simv: $(call lockstep_files,$(1))
	mkdir -p $$(@D)
	$$(VERILATOR) $$(LOCKSTEP_FLAGS) $(3) --top-module lockstep_tb --Mdir $$(@D) -o simv \
	  $(call lockstep_files,$(1)) > $$(@D).build.log 2>&1 || { tail -n 20 $$(@D).build.log; exit 1; }
endef

$(foreach unit,$(LOCKSTEP_UNITS),$(eval $(call lockstep_build,$(unit),$(unit),)))
$(foreach unit,$(LOCKSTEP_UNITS),$(eval $(call lockstep_build,$(unit),late_$(unit),-DLOCKSTEP_LATE)))

# every unit at every seed must pass
lockstep: $(foreach unit,$(LOCKSTEP_UNITS),$(LOCKSTEP_DIR)/$(unit)/simv)
	@test -n "$(LOCKSTEP_UNITS)" || { echo "lockstep: no unit under tests/lockstep"; exit 1; }
	@failed=0; \
	for unit in $(LOCKSTEP_UNITS); do \
	  for seed in $(LOCKSTEP_SEEDS); do \
	    log=$(LOCKSTEP_DIR)/$$unit/seed_$$seed.log; \
	    $(LOCKSTEP_DIR)/$$unit/simv +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ "$$last" = "LOCKSTEP PASS" ] && ! grep -q -e 'LOCKSTEP FAIL' -e '%Error' $$log; then \
	      echo "lockstep $$unit seed $$seed: pass"; \
	    else \
	      echo "lockstep $$unit seed $$seed: FAIL, see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# every unit one cycle late must fail at seed 1
lockstep-late: $(foreach unit,$(LOCKSTEP_UNITS),$(LOCKSTEP_DIR)/late_$(unit)/simv)
	@test -n "$(LOCKSTEP_UNITS)" || { echo "lockstep-late: no unit under tests/lockstep"; exit 1; }
	@failed=0; \
	for unit in $(LOCKSTEP_UNITS); do \
	  log=$(LOCKSTEP_DIR)/late_$$unit/seed_1.log; \
	  $(LOCKSTEP_DIR)/late_$$unit/simv +seed=1 +cycles=$(LOCKSTEP_CYCLES) > $$log 2>&1; \
	  if grep -q '^LOCKSTEP FAIL' $$log && ! grep -qx 'LOCKSTEP PASS' $$log; then \
	    echo "lockstep-late $$unit: fails as it must"; \
	  else \
	    echo "lockstep-late $$unit: PASSED one cycle late, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Fault case (tests/cases/lockstep): the ingress with its timeout compare one
# cycle late, a bad input that the lock-step test must fail. It runs twice:
# with assertions off (+verilator+noassert), where only the comparison can
# catch it and the run must end in LOCKSTEP FAIL at a cycle, and with them on,
# where an assertion of the present unit must fail.
LOCKSTEP_FAULT_PATCH := tests/cases/lockstep/ingress_timeout_late.patch
LOCKSTEP_FAULT_DIR := $(LOCKSTEP_DIR)/fault_ingress
LOCKSTEP_FAULT_FILES := $(LOCKSTEP_COMMON) $(LOCKSTEP_FAULT_DIR)/ingress.sv \
  $(filter-out rtl/top/ingress.sv,$(shell cat tests/lockstep/ingress/files.txt)) \
  tests/lockstep/ingress/ingress_r14.sv tests/lockstep/ingress/lockstep_tb.sv

.PHONY: lockstep-fault

# patch writes to stdout: it refuses an output path through the build folder's link
$(LOCKSTEP_FAULT_DIR)/ingress.sv: rtl/top/ingress.sv $(LOCKSTEP_FAULT_PATCH)
	mkdir -p $(@D)
	patch -s -o - rtl/top/ingress.sv < $(LOCKSTEP_FAULT_PATCH) > $@.tmp && mv $@.tmp $@

$(LOCKSTEP_FAULT_DIR)/simv: $(LOCKSTEP_FAULT_FILES)
	mkdir -p $(@D)
	$(VERILATOR) $(LOCKSTEP_FLAGS) --top-module lockstep_tb --Mdir $(@D) -o simv \
	  $(LOCKSTEP_FAULT_FILES) > $(@D).build.log 2>&1 || { tail -n 20 $(@D).build.log; exit 1; }

lockstep-fault: $(LOCKSTEP_FAULT_DIR)/simv
	@failed=0; \
	log=$(LOCKSTEP_FAULT_DIR)/seed_1_noassert.log; \
	$(LOCKSTEP_FAULT_DIR)/simv +seed=1 +cycles=$(LOCKSTEP_CYCLES) +verilator+noassert > $$log 2>&1; \
	if grep -q '^LOCKSTEP FAIL cycle' $$log && ! grep -q -e '^LOCKSTEP PASS' -e 'Assertion failed' $$log; then \
	  echo "lockstep-fault comparison: fails as it must: $$(grep '^LOCKSTEP FAIL' $$log)"; \
	else \
	  echo "lockstep-fault comparison: did not catch the fault, see $$log"; failed=1; \
	fi; \
	log=$(LOCKSTEP_FAULT_DIR)/seed_1.log; \
	$(LOCKSTEP_FAULT_DIR)/simv +seed=1 +cycles=$(LOCKSTEP_CYCLES) > $$log 2>&1; \
	if grep -q 'Assertion failed in lockstep_tb.u_dut' $$log && ! grep -q '^LOCKSTEP PASS' $$log; then \
	  echo "lockstep-fault assertions: fail as they must: $$(grep -m 1 'Assertion failed' $$log)"; \
	else \
	  echo "lockstep-fault assertions: no assertion of the unit failed, see $$log"; failed=1; \
	fi; \
	exit $$failed

# Mutants of the top's sign-off draw in a lock-step unit: the copy of the
# unit's RTL file with tests/cases/lockstep/mutant_N_UNIT.patch, built with
# the unit's bench. lockstep-mutants passes only when the comparison alone
# (+verilator+noassert) fails on each copy of LOCKSTEP_KILLED at seed 1; it
# also says whether an assertion of the unit fails with assertions on.
# lockstep-survivors passes only when each copy of LOCKSTEP_SURVIVING passes
# seeds 1 to 3 and prints the coverage line LOCKSTEP_REACH_N_UNIT: the bench
# reaches the mutated logic and no output differs, as the survivor's argument
# in the verification notes states.
LOCKSTEP_KILLED := 5_ingress
LOCKSTEP_SURVIVING := 108_readout
# the bench's coverage line that counts the inputs reaching a survivor's change
LOCKSTEP_REACH_108_readout := ^setup window starts

.PHONY: lockstep-mutants lockstep-survivors

mutant_unit = $(word 2,$(subst _, ,$(1)))
mutant_dir = $(LOCKSTEP_DIR)/mutant_$(1)
mutant_files = $(LOCKSTEP_COMMON) $(LOCKSTEP_MODELS) $(call mutant_dir,$(1))/$(call mutant_unit,$(1)).sv \
  $(filter-out rtl/top/$(call mutant_unit,$(1)).sv,$(shell cat tests/lockstep/$(call mutant_unit,$(1))/files.txt)) \
  tests/lockstep/$(call mutant_unit,$(1))/$(call mutant_unit,$(1))_r14.sv \
  tests/lockstep/$(call mutant_unit,$(1))/lockstep_tb.sv

# one mutated copy and its build: NUMBER_UNIT
define lockstep_mutant
$(call mutant_dir,$(1))/$(call mutant_unit,$(1)).sv: rtl/top/$(call mutant_unit,$(1)).sv tests/cases/lockstep/mutant_$(1).patch
	mkdir -p $$(@D)
	patch -s -o - rtl/top/$(call mutant_unit,$(1)).sv < tests/cases/lockstep/mutant_$(1).patch > $$@.tmp && mv $$@.tmp $$@

$(call mutant_dir,$(1))/simv: $(call mutant_files,$(1))
	mkdir -p $$(@D)
	$$(VERILATOR) $$(LOCKSTEP_FLAGS) --top-module lockstep_tb --Mdir $$(@D) -o simv \
	  $(call mutant_files,$(1)) > $$(@D).build.log 2>&1 || { tail -n 20 $$(@D).build.log; exit 1; }
endef

$(foreach mutant,$(sort $(LOCKSTEP_KILLED) $(LOCKSTEP_SURVIVING)),$(eval $(call lockstep_mutant,$(mutant))))

lockstep-mutants: $(foreach mutant,$(LOCKSTEP_KILLED),$(call mutant_dir,$(mutant))/simv)
	@failed=0; \
	for mutant in $(LOCKSTEP_KILLED); do \
	  dir=$(LOCKSTEP_DIR)/mutant_$$mutant; \
	  log=$$dir/seed_1_noassert.log; \
	  $$dir/simv +seed=1 +cycles=$(LOCKSTEP_CYCLES) +verilator+noassert > $$log 2>&1; \
	  if grep -q '^LOCKSTEP FAIL cycle' $$log && ! grep -q -e '^LOCKSTEP PASS' -e 'Assertion failed' $$log; then \
	    echo "lockstep-mutants $$mutant comparison: fails as it must: $$(grep '^LOCKSTEP FAIL' $$log)"; \
	  else \
	    echo "lockstep-mutants $$mutant comparison: did not catch the mutant, see $$log"; failed=1; \
	  fi; \
	  log=$$dir/seed_1.log; \
	  $$dir/simv +seed=1 +cycles=$(LOCKSTEP_CYCLES) > $$log 2>&1; \
	  if grep -q 'Assertion failed in lockstep_tb.u_dut' $$log; then \
	    echo "lockstep-mutants $$mutant assertions: $$(grep -m 1 'Assertion failed' $$log)"; \
	  else \
	    echo "lockstep-mutants $$mutant assertions: no assertion of the unit fails: $$(grep -m 1 '^LOCKSTEP' $$log)"; \
	  fi; \
	done; \
	exit $$failed

lockstep-survivors: $(foreach mutant,$(LOCKSTEP_SURVIVING),$(call mutant_dir,$(mutant))/simv)
	@failed=0; \
	$(foreach mutant,$(LOCKSTEP_SURVIVING),for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(call mutant_dir,$(mutant))/seed_$$seed.log; \
	  $(call mutant_dir,$(mutant))/simv +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  reach=$$(grep -m 1 -e '$(LOCKSTEP_REACH_$(mutant))' $$log | tr -s ' '); \
	  if [ "$$last" = "LOCKSTEP PASS" ] && [ -n "$$reach" ] && ! grep -q -e 'LOCKSTEP FAIL' -e '%Error' $$log; then \
	    echo "lockstep-survivors $(mutant) seed $$seed: no output differs ($$reach)"; \
	  else \
	    echo "lockstep-survivors $(mutant) seed $$seed: FAIL, see $$log"; failed=1; \
	  fi; \
	done;) \
	exit $$failed

# Unmended units (tests/cases/lockstep): a copy of a unit's RTL file with
# NAME.patch, which undoes one of the unit's changes against release 1.4 that
# the bench allows for (the ingress's early reset, the readout's turned GRID
# read), built with the unit's bench. The unit is the RTL file that the patch
# names. lockstep-unmended passes only when the comparison alone
# (+verilator+noassert) fails on each copy at a cycle at seed 1.
LOCKSTEP_UNMENDED := ingress_no_early_reset readout_bank_unturned

.PHONY: lockstep-unmended

unmended_unit = $(shell sed -n 's|^--- a/rtl/top/\([a-z_]*\)\.sv.*|\1|p' tests/cases/lockstep/$(1).patch)
unmended_dir = $(LOCKSTEP_DIR)/unmended_$(1)
unmended_files = $(LOCKSTEP_COMMON) $(LOCKSTEP_MODELS) $(call unmended_dir,$(1))/$(2).sv \
  $(filter-out rtl/top/$(2).sv,$(shell cat tests/lockstep/$(2)/files.txt)) \
  tests/lockstep/$(2)/$(2)_r14.sv tests/lockstep/$(2)/lockstep_tb.sv

# one unmended copy and its build: NAME, UNIT
define lockstep_unmended
$(call unmended_dir,$(1))/$(2).sv: rtl/top/$(2).sv tests/cases/lockstep/$(1).patch
	mkdir -p $$(@D)
	patch -s -o - rtl/top/$(2).sv < tests/cases/lockstep/$(1).patch > $$@.tmp && mv $$@.tmp $$@

$(call unmended_dir,$(1))/simv: $(call unmended_files,$(1),$(2))
	mkdir -p $$(@D)
	$$(VERILATOR) $$(LOCKSTEP_FLAGS) --top-module lockstep_tb --Mdir $$(@D) -o simv \
	  $(call unmended_files,$(1),$(2)) > $$(@D).build.log 2>&1 || { tail -n 20 $$(@D).build.log; exit 1; }
endef

$(foreach name,$(LOCKSTEP_UNMENDED),$(eval $(call lockstep_unmended,$(name),$(call unmended_unit,$(name)))))

lockstep-unmended: $(foreach name,$(LOCKSTEP_UNMENDED),$(call unmended_dir,$(name))/simv)
	@test -n "$(LOCKSTEP_UNMENDED)" || { echo "lockstep-unmended: no case named"; exit 1; }
	@failed=0; \
	for name in $(LOCKSTEP_UNMENDED); do \
	  log=$(LOCKSTEP_DIR)/unmended_$$name/seed_1_noassert.log; \
	  $(LOCKSTEP_DIR)/unmended_$$name/simv +seed=1 +cycles=$(LOCKSTEP_CYCLES) +verilator+noassert > $$log 2>&1; \
	  if grep -q '^LOCKSTEP FAIL cycle' $$log && ! grep -q -e '^LOCKSTEP PASS' -e 'Assertion failed' $$log; then \
	    echo "lockstep-unmended $$name: fails as it must: $$(grep '^LOCKSTEP FAIL' $$log)"; \
	  else \
	    echo "lockstep-unmended $$name: the comparison did not catch it, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
