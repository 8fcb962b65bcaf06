# Global route of the top over placement seeds: each seed's placement, tree and global routes in a variant of its own
#
# The placer's seed is LPM_PLACE_SEED (global_placement -random_seed, in
# GLOBAL_PLACEMENT_ARGS of flow/lpm_top/config.mk). OR_SEED, the flow's
# seed variable, reaches detailed routing alone. Each seed starts from the
# base build's floorplan and runs in FLOW_VARIANT=seedN under
# build/lpm_top/seeds, so the base build is left alone; the partition and the
# top's synthesis stay as built. Each seed writes seedN/summary.txt, and
# seeds-top gathers them into seeds.txt. Build the base floorplan first.

TOP_SEEDS ?= 1 2 3 4 5 6 7
TOP_SEED_THREADS ?= 2
TOP_SEED_BUILD := $(TOP_BUILD)/seeds
TOP_SEED_WORK := $(ROOT)/$(TOP_SEED_BUILD)/orfs
TOP_SEED_INPUTS := $(TOP_BUILD)/floorplan.def \
  $(filter-out $(TOP_BUILD)/%,$(sort $(TOP_PLACE_INPUTS) $(TOP_BACK_CONFIG) $(TOP_CTS_INPUTS) $(TOP_STAGE_REPORT)))

# the flow's variables of one seed's variant, and its results and logs
top_seed_vars = WORK_HOME=$(TOP_SEED_WORK) FLOW_VARIANT=seed$(1) LPM_PLACE_SEED=$(1) \
  NUM_CORES=$(TOP_SEED_THREADS)
top_seed_results = $(TOP_SEED_WORK)/results/asap7/$(TOP)/seed$(1)
top_seed_logs = $(TOP_SEED_WORK)/logs/asap7/$(TOP)/seed$(1)

# Steps, each as target:database. laypnr's database of a step may appear a
# moment after the step ends, and the next step then stopped with ORD-0007
# (does not exist) on four of seven seeds run three at a time, so each step
# waits up to a minute for the one before.
TOP_SEED_PLACE_STEPS := 3_1_place_gp_skip_io:3_1_place_gp_skip_io 3_2_place_iop:3_2_place_iop \
  3_3_place_gp:3_3_place_gp
TOP_SEED_BACK_STEPS := 3_4_place_resized:3_4_place_resized 3_5_place_dp:3_5_place_dp \
  3_place:3_place 3_place.sdc:3_place 4_1_cts:4_1_cts 4_cts:4_cts 5_1_grt:5_1_grt

# runs one step of a seed's variant (flow, seed, target:database, log) and waits for its database
top_seed_step = { $(1) $(call top_seed_vars,$(2)) do-$(firstword $(subst :, ,$(3))) \
  >> $(TOP_SEED_BUILD)/seed$(2)/$(4).log 2>&1 && \
  for second in $$(seq 60); do test -s $(call top_seed_results,$(2))/$(lastword $(subst :, ,$(3))).odb && break; \
  sleep 1; done && test -s $(call top_seed_results,$(2))/$(lastword $(subst :, ,$(3))).odb; } || exit 1;

.PHONY: seeds-top
seeds-top: $(foreach seed,$(TOP_SEEDS),$(TOP_SEED_BUILD)/seed$(seed)/summary.txt)
	cat $^ > $(TOP_SEED_BUILD)/seeds.txt
	cat $(TOP_SEED_BUILD)/seeds.txt

$(TOP_SEED_BUILD)/seed%/stamp.sha: FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(TOP_SEED_INPUTS)

$(TOP_SEED_BUILD)/seed%/summary.txt: $(TOP_SEED_BUILD)/seed%/stamp.sha
	rm -rf $(call top_seed_results,$*) $(call top_seed_logs,$*) $(TOP_SEED_WORK)/reports/asap7/$(TOP)/seed$*
	mkdir -p $(call top_seed_results,$*)
	rm -f $(TOP_SEED_BUILD)/seed$*/place.log $(TOP_SEED_BUILD)/seed$*/back_end.log
	cp $(addprefix $(TOP_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc) \
	  $(call top_seed_results,$*)/
	$(foreach step,$(TOP_SEED_PLACE_STEPS),$(call top_seed_step,$(TOP_ORFS),$*,$(step),place))
	$(foreach step,$(TOP_SEED_BACK_STEPS),$(call top_seed_step,$(TOP_BACK_ORFS),$*,$(step),back_end))
	grep -E -A 14 'GRT-9038|GRT-0096|GRT-9011' $(call top_seed_logs,$*)/5_1_grt.log \
	  > $(TOP_SEED_BUILD)/seed$*/congestion.txt
	rm -rf $(TOP_SEED_BUILD)/seed$*/grt
	mkdir -p $(TOP_SEED_BUILD)/seed$*/grt
	for corner in $(TOP_REPORT_CORNERS); do \
	  LPM_STAGE_ODB=5_1_grt.odb LPM_PARASITICS=global_routing LPM_SLOW_CORNER=$(firstword $(TOP_REPORT_CORNERS)) \
	  LPM_REPORT_DIR=$(ROOT)/$(TOP_SEED_BUILD)/seed$*/grt \
	  $(TOP_BACK_ORFS) $(call top_seed_vars,$*) CORNERS=$$corner run RUN_SCRIPT=$(ROOT)/flow/$(TOP)/report_stage.tcl \
	  RUN_LOG_NAME_STEM=report_grt_$$corner > $(TOP_SEED_BUILD)/seed$*/report_grt_$$corner.log 2>&1 || exit 1; \
	done
	$(FLOW_PYTHON) scripts/flow/stage_figures.py $(TOP_SEED_BUILD)/seed$*/grt $(TOP_REPORT_CORNERS)
	$(FLOW_PYTHON) scripts/flow/route_demand.py $(call top_seed_results,$*)/route.guide --y-low 99.0 --y-high 141.0 \
	  --png $(TOP_SEED_BUILD)/seed$*/route_demand.png > $(TOP_SEED_BUILD)/seed$*/route_demand.txt
	$(FLOW_PYTHON) scripts/flow/seed_summary.py $* $(call top_seed_logs,$*)/5_1_grt.log \
	  $(TOP_SEED_BUILD)/seed$*/grt/figures.json > $@
	cat $@
.PRECIOUS: $(TOP_SEED_BUILD)/seed%/stamp.sha
