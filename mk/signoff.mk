# The whole build from a clean checkout: both levels to GDS, sign-off of each
# level (the partition first, since the top's levels check reads its run),
# then the project's own checks. Its failures are the next work.

SIGNOFF_JOBS ?= 6
# extra flags for both runs, such as --record or --release
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-band signoff-top own-checks

signoff: signoff-band signoff-top own-checks handoff
	@echo "make signoff: done; see build/signoff/*/report.json and the own checks above"

# The partition's run compares its hand-off views and constraints, as the
# hand-off copies them (handoff-text-band), with their committed copies in
# handoff/.
signoff-band: back-end-band handoff-text-band
	$(SIGNOFF) run signoff/lpm_band.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The top's run judges the top built from rtl/ (back-end-top). It compares
# generated files with their committed copies: the bump feed points
# (report-top), the insertion at the port registers (insertion-top), and the
# hand-off views and constraints (handoff-text-top) in handoff/.
signoff-top: back-end-top report-top insertion-top handoff-text-top signoff-band faults-top-inputs
	$(SIGNOFF) run signoff/lpm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The top's faults run the flat clock report and the summed drop on a copy of
# the project, so their inputs must exist before the top's run: the flat
# clock arrivals of the layouts, and kept voltages of the top from a drop
# analysis of its own, run first into a folder of its own. In a fresh build
# the faults otherwise fail without the fault ("the command fails without
# the fault").
FAULTS_TOP_IR_OUT := $(BUILD)/signoff_ir/lpm_top

.PHONY: faults-top-inputs
faults-top-inputs: back-end-top report-top signoff-band
	$(SIGNOFF) run signoff/lpm_top.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(FAULTS_TOP_IR_OUT)
	$(MAKE) --no-print-directory ir-keep FLAT_SIGNOFF_TOP_IR=$(FAULTS_TOP_IR_OUT)/ir
	$(MAKE) --no-print-directory $(FLAT_BUILD)/clock/arrivals_ss.tsv $(FLAT_BUILD)/clock/arrivals_ff.tsv

# each own check runs even when an earlier one fails; the target fails if any did
own-checks: back-end-band back-end-top
	failed=0; \
	for target in reports scan-flush-band scan-flush-top scan-capture-top scan-capture-band xprop-top flat-timing flat-timing-base-grade flat-clock sram-gate-slack ir-keep ir-sum spare-leakage; do \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	exit $$failed
