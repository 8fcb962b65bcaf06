# Hand-off of the block to the chip: the top's views (views-top), both levels' views gathered from a full build into build/handoff/ (handoff), and the committed copies of the text views in handoff/ (handoff-commit)

# The top's views
# One Liberty model a mode and a corner, each written in a session with that
# corner alone (tools/top_views.mk), from the mode's constraints without
# set_driving_cell and set_load, which the model would count into every arc.
# The abstract LEF comes from the func session at SS. Its obstructions are cut
# back from the signal pins, which lie on M4 to M7; its supply pins take every
# M8 and M9 strap, with no obstruction on those layers, since the chip's bumps
# land on the M9 straps. The LEF is checked against the bump list before it
# is moved into place.

TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_MODES := func shift
TOP_VIEW_LIBS := $(foreach mode,$(TOP_VIEW_MODES),$(foreach tag,ss ff,$(TOP_VIEWS)/$(TOP)_$(mode)_$(tag).lib))
TOP_VIEW_LEF := $(TOP_VIEWS)/$(TOP).lef
TOP_VIEW_SDC_func := $(TOP_SDC)
TOP_VIEW_SDC_shift := $(TOP_SHIFT_SDC)
TOP_VIEW_PIN_LAYERS := M4 M5 M6 M7
TOP_VIEW_OBS_LAYERS := M1 M2 M3 M4 M5 M6 M7
TOP_VIEW_SUPPLY_LAYERS := M8 M9
TOP_VIEW_SCRIPTS := flow/$(TOP)/write_top_views.tcl flow/$(TOP)/clock_figures.tcl flow/common/clock_report.tcl \
  scripts/flow/views_sdc.py scripts/flow/abstract_obstruction.py scripts/flow/supply_pins.py \
  scripts/flow/check_abstract.py tools/top_views.mk
TOP_VIEW_INPUTS := $(TOP_FINAL)/$(TOP).def $(TOP_SDC) $(TOP_SHIFT_SDC) constraints/$(TOP)_insertion.tcl \
  $(TOP_BAND_LIB) $(TOP_BAND_LIB_FAST) $(TOP_BUILD)/bumps.txt $(TOP_VIEW_SCRIPTS)

include tools/top_views.mk

.PHONY: views-top handoff handoff-text-band handoff-text-top handoff-commit

views-top: $(TOP_VIEW_LEF)

$(TOP_VIEW_LEF): $(TOP_VIEW_INPUTS)
	mkdir -p $(TOP_VIEWS)/logs
	rm -f $@ $(TOP_VIEW_LIBS) $(TOP_VIEWS)/insertion_*.txt
	$(foreach mode,$(TOP_VIEW_MODES),$(FLOW_PYTHON) scripts/flow/views_sdc.py $(TOP_VIEW_SDC_$(mode)) \
	  --out $(TOP_VIEWS)/$(TOP)_$(mode)_views.sdc --drop set_driving_cell --drop set_load || exit 1;)
	start=$$($(STAGE_CLOCK)); \
	$(call top_view_session,func,slow,ss,$(TOP_BAND_LIB),$(TOP_VIEWS)/$(TOP)_raw.lef); \
	$(call top_view_session,func,fast,ff,$(TOP_BAND_LIB_FAST),); \
	$(call top_view_session,shift,slow,ss,$(TOP_BAND_LIB),); \
	$(call top_view_session,shift,fast,ff,$(TOP_BAND_LIB_FAST),); \
	echo "views $$(( $$($(STAGE_CLOCK)) - start )) s" > $(TOP_VIEWS)/times.txt
	cat $(TOP_VIEWS)/insertion_*.txt
	$(FLOW_PYTHON) scripts/flow/abstract_obstruction.py $(TOP_VIEWS)/$(TOP)_raw.lef \
	  --out $(TOP_VIEWS)/$(TOP)_cleared.lef $(addprefix --layer ,$(TOP_VIEW_PIN_LAYERS))
	$(FLOW_PYTHON) scripts/flow/supply_pins.py $(TOP_VIEWS)/$(TOP)_cleared.lef \
	  --straps $(TOP_VIEWS)/supply_straps.txt --out $(TOP_VIEWS)/$(TOP)_checked.lef \
	  --net VDD --net VSS $(addprefix --layer ,$(TOP_VIEW_SUPPLY_LAYERS))
	$(FLOW_PYTHON) scripts/flow/check_abstract.py $(TOP_VIEWS)/$(TOP)_checked.lef \
	  --obs $(TOP_VIEW_OBS_LAYERS) --net VDD --net VSS --supply $(TOP_VIEW_SUPPLY_LAYERS) \
	  --bumps $(TOP_BUILD)/bumps.txt --landing M9 > $(TOP_VIEWS)/abstract_check.txt; \
	status=$$?; cat $(TOP_VIEWS)/abstract_check.txt; exit $$status
	mv $(TOP_VIEWS)/$(TOP)_checked.lef $@

# Gathered views
# The text views are also committed under handoff/ and held equal to the
# built ones by sign-off's rebuilt check, as copied into build/handoff/: the
# LEF and Liberty views without the line in which the layout tool names
# itself, and the constraints headed by a line that says where they come
# from.

HANDOFF := $(BUILD)/handoff
HANDOFF_TEXT_BAND := $(HANDOFF)/$(BAND).sdc $(HANDOFF)/$(BAND)_shift.sdc \
  $(HANDOFF)/$(BAND).lef $(foreach tag,ss tt ff,$(HANDOFF)/$(BAND)_$(tag).lib)
HANDOFF_TEXT_TOP := $(HANDOFF)/$(TOP).sdc $(HANDOFF)/$(TOP)_shift.sdc $(HANDOFF)/$(TOP)_insertion.tcl \
  $(HANDOFF)/$(TOP).lef $(addprefix $(HANDOFF)/,$(notdir $(TOP_VIEW_LIBS)))
HANDOFF_TEXT := $(HANDOFF_TEXT_TOP) $(HANDOFF_TEXT_BAND)
HANDOFF_LAYOUT := $(TOP_FINAL)/$(TOP).gds $(TOP_FINAL)/$(TOP).v \
  $(TOP_FINAL)/$(TOP)_ss.spef $(TOP_FINAL)/$(TOP)_ff.spef \
  $(BAND_FINAL)/$(BAND).gds $(BAND_FINAL)/$(BAND).v \
  $(BAND_FINAL)/$(BAND)_ss.spef $(BAND_FINAL)/$(BAND)_ff.spef
HANDOFF_FILES := $(HANDOFF_LAYOUT) $(HANDOFF_TEXT)
HANDOFF_GDS_CHECK := $(HANDOFF)/gds_check.txt
# the Python with the klayout module
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# the constraints, headed by a line that says where they come from
handoff_copy = mkdir -p $(HANDOFF); \
  { echo "\# Copy of $(1) in the hand-off, made by mk/handoff.mk; do not edit."; \
  cat $(1); } > $(2)

# a view without its generated-by comment line
handoff_view = mkdir -p $(HANDOFF); \
  sed -e '/^\# generated-by: /d' -e '/^\/\* generated-by: .*\*\/$$/d' $(1) > $(2)

$(HANDOFF)/%.sdc: constraints/%.sdc
	$(call handoff_copy,$<,$@)

$(HANDOFF)/%.tcl: constraints/%.tcl
	$(call handoff_copy,$<,$@)

$(HANDOFF)/$(TOP).lef: $(TOP_VIEW_LEF)
	$(call handoff_view,$<,$@)

$(HANDOFF)/$(TOP)_%.lib: $(TOP_VIEW_LEF)
	$(call handoff_view,$(TOP_VIEWS)/$(TOP)_$*.lib,$@)

$(HANDOFF)/$(BAND).lef: $(BAND_BUILD)/$(BAND).lef
	$(call handoff_view,$<,$@)

$(HANDOFF)/$(BAND)_%.lib: $(BAND_BUILD)/$(BAND).lef
	$(call handoff_view,$(BAND_BUILD)/$(BAND)_$*.lib,$@)

handoff-text-band: $(HANDOFF_TEXT_BAND)
handoff-text-top: $(HANDOFF_TEXT_TOP)

# Every view must exist and hold something, and the top's GDS must hold the
# partition's layout in all eight instances; the manifest gives each file's
# size in bytes and its SHA-256.
handoff: $(HANDOFF_TEXT)
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/MANIFEST.txt
	for view in $(HANDOFF_FILES); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	$(KLAYOUT_PYTHON) scripts/flow/check_gds_merge.py $(TOP_FINAL)/$(TOP).gds --top $(TOP) \
	  --block $(BAND_FINAL)/$(BAND).gds --block-cell $(BAND) --instances 8 --allow-empty 'fake.*' \
	  > $(HANDOFF_GDS_CHECK); status=$$?; cat $(HANDOFF_GDS_CHECK); exit $$status
	for view in $(filter-out $(HANDOFF)/%,$(HANDOFF_FILES)); do cp $$view $(HANDOFF)/; done
	$(FLOW_PYTHON) scripts/flow/manifest.py $(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_FILES))) \
	  --out $(HANDOFF)/MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt

# Copies the built text views over the committed ones in handoff/, after a
# change that moves them; sign-off's rebuilt check then passes again.
handoff-commit: $(HANDOFF_TEXT)
	for view in $(HANDOFF_TEXT); do \
	  test -s $$view || { echo "handoff-commit: $$view is missing or empty"; exit 1; }; \
	  cp $$view handoff/; \
	done
	git status --short handoff/
