# Hand-off views of both levels, gathered from a full build into build/handoff/

HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := \
  $(BUILD)/lpm_top/final/lpm_top.gds $(BUILD)/lpm_top/final/lpm_top.v \
  $(BUILD)/lpm_top/final/lpm_top_ss.spef $(BUILD)/lpm_top/final/lpm_top_ff.spef \
  constraints/lpm_top.sdc constraints/lpm_top_shift.sdc \
  $(BUILD)/lpm_band/final/lpm_band.gds $(BUILD)/lpm_band/final/lpm_band.v \
  $(BUILD)/lpm_band/final/lpm_band_ss.spef $(BUILD)/lpm_band/final/lpm_band_ff.spef \
  $(BUILD)/lpm_band/lpm_band.lef \
  $(BUILD)/lpm_band/lpm_band_ss.lib $(BUILD)/lpm_band/lpm_band_tt.lib $(BUILD)/lpm_band/lpm_band_ff.lib \
  constraints/lpm_band.sdc constraints/lpm_band_shift.sdc

.PHONY: handoff

# every view must exist: a missing one fails the target
handoff:
	mkdir -p $(HANDOFF)
	for view in $(HANDOFF_FILES); do \
	  test -s $$view || { echo "handoff: $$view is missing"; exit 1; }; \
	  cp $$view $(HANDOFF)/; \
	done
	ls -l $(HANDOFF)
