# Proofs that a survivor of sign-off's mutant draw changes no output (tests/mutants)
#
# Each tests/mutants/mutant_N.toml names one mutant of the top: the checked
# one-line edit that makes the mutated copy, the units kept apart, and bad
# inputs that do change an output. make mutant-N proves the RTL as is equal
# to the mutated copy and passes only when that proof holds and every bad
# input ends with a counterexample; an undecided proof, a time-out or a run
# that fails is a miss. The run's files and summary.json go to
# build/mutants/N, and the time taken is printed at the end.

PYTHON ?= python3
MUTANTS_BUILD ?= $(BUILD)/mutants
MUTANT_BUDGET_S ?= 200
MUTANT_NUMBERS := $(sort $(patsubst tests/mutants/mutant_%.toml,%,$(wildcard tests/mutants/mutant_*.toml)))

.PHONY: mutants $(addprefix mutant-,$(MUTANT_NUMBERS))

mutants: $(addprefix mutant-,$(MUTANT_NUMBERS))

define mutant_proof
mutant-$(1):
	rm -rf $(MUTANTS_BUILD)/$(1)
	@start=$$$$(date +%s); \
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/mutants/prove_mutant.py tests/mutants/mutant_$(1).toml \
	  --out $(MUTANTS_BUILD)/$(1) --budget-s $(MUTANT_BUDGET_S); status=$$$$?; \
	echo "mutant-$(1): $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status
endef

$(foreach number,$(MUTANT_NUMBERS),$(eval $(call mutant_proof,$(number))))
