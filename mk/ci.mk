# Continuous integration: what every landing must pass (the README's test command is `make ci`).
# Each sign-off run gets its own output folder, since a run empties its folder.

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: ci ci-tests ci-function ci-early ci-targets

ci: ci-tests ci-function ci-flow equiv-band ci-targets ci-early
	@echo "ci: every step passed"

# sim-overrun-check builds the top's bench once more, with its checker bound
# in (about a minute)
ci-tests: model-test checks-test eco-test sim-band sim-top sim-overrun-check sim-ports sim-ports-before sim-ports-faults lockstep lockstep-late lockstep-fault lockstep-mutants lockstep-survivors lockstep-unmended mutants

ci-function:
	$(SIGNOFF) run signoff/lpm_band.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/band_function
	$(SIGNOFF) run signoff/lpm_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top_function

# Judged after legalization: global placement takes the SRAMs' halos and
# hold-buffer strips as density only, and legalization keeps them free.
ci-targets: $(BAND_BUILD)/detail_placed.def
	$(PYTHON) scripts/checks/pending_gate.py -- $(PYTHON) scripts/checks/floorplan_targets.py \
	  --def $(BAND_BUILD)/detail_placed.def --config flow/lpm_band/config.mk $(BAND_LEF_ARGS)

# The top is synthesized against the partition's timing view, so the
# partition's back end runs first (about two minutes).
ci-early: $(BAND_BUILD)/placed.def views-band
	$(MAKE) --no-print-directory synth-top equiv-top
	$(SIGNOFF) run signoff/lpm_band.toml --early $(BAND_BUILD)/placed.def --out $(CI_OUT)/band_early
	$(SIGNOFF) run signoff/lpm_top.toml --early $(TOP_BUILD)/synth/lpm_top.v --out $(CI_OUT)/top_early
