# The whole build from a clean checkout: both levels to GDS, sign-off of each
# level (the partition first, since the top's levels check reads its run),
# then the project's own checks. Its failures are the next work.

SIGNOFF_JOBS ?= 6

.PHONY: signoff signoff-band signoff-top own-checks

signoff: signoff-band signoff-top own-checks handoff
	@echo "make signoff: done; see build/signoff/*/report.json and the own checks above"

signoff-band: back-end-band
	$(SIGNOFF) run signoff/lpm_band.toml -j $(SIGNOFF_JOBS)

# The top's run compares two generated files with their committed copies:
# the bump feed points (report-top) and the insertion at the port registers
# (insertion-top).
signoff-top: back-end-top report-top insertion-top signoff-band
	$(SIGNOFF) run signoff/lpm_top.toml -j $(SIGNOFF_JOBS)

# each own check runs even when an earlier one fails; the target fails if any did
own-checks: back-end-band back-end-top
	failed=0; \
	for target in reports scan-flush-band scan-flush-top scan-capture-top xprop-top flat-timing flat-clock ir-sum; do \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	exit $$failed
