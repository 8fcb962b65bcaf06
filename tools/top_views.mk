# The top's view sessions in OpenROAD-flow-scripts (laypnr): one corner and one mode a session, on the routed top's final database
#
# Included by mk/handoff.mk, which names the views. Each session's log and the
# flow's own folders go under build/lpm_top/views/, so that the rest of the
# top's build is left as it is.

TOP_VIEW_THREADS := 2
TOP_VIEW_FLOW_DIRS = LOG_DIR=$(ROOT)/$(TOP_VIEWS)/logs OBJECTS_DIR=$(ROOT)/$(TOP_VIEWS)/flow/objects \
  REPORTS_DIR=$(ROOT)/$(TOP_VIEWS)/flow/reports

# One session: $(1) mode, $(2) corner, $(3) its tag, $(4) the partitions'
# view at that corner, $(5) the abstract LEF to write, or nothing. The
# session's log is logs/views_MODE_TAG.log; the flow's call is logged beside
# it, and its tail is shown when the session fails.
top_view_session = LPM_VIEW_SDC=$(ROOT)/$(TOP_VIEWS)/$(TOP)_$(1)_views.sdc \
  LPM_VIEW_SPEF=$(ROOT)/$(TOP_FINAL)/$(TOP)_$(3).spef LPM_VIEW_BAND_LIB=$(abspath $(4)) \
  LPM_VIEW_LIBRARY=$(TOP)_$(1)_$(3) LPM_VIEW_LIB=$(ROOT)/$(TOP_VIEWS)/$(TOP)_$(1)_$(3).lib \
  LPM_VIEW_REPORT=$(ROOT)/$(TOP_VIEWS)/insertion_$(1)_$(3).txt \
  LPM_VIEW_LEF=$(if $(5),$(ROOT)/$(5)) LPM_VIEW_SUPPLY=$(ROOT)/$(TOP_VIEWS)/supply_straps.txt \
  LPM_VIEW_SUPPLY_LAYERS="$(TOP_VIEW_SUPPLY_LAYERS)" \
  $(TOP_BACK_ORFS) CORNERS=$(2) NUM_CORES=$(TOP_VIEW_THREADS) $(TOP_VIEW_FLOW_DIRS) \
  run RUN_SCRIPT=$(ROOT)/flow/$(TOP)/write_top_views.tcl RUN_LOG_NAME_STEM=views_$(1)_$(3) \
  > $(TOP_VIEWS)/logs/flow_views_$(1)_$(3).log 2>&1 \
  || { tail -20 $(TOP_VIEWS)/logs/flow_views_$(1)_$(3).log; exit 1; }; \
  test -s $(TOP_VIEWS)/$(TOP)_$(1)_$(3).lib || { echo "views: no $(TOP)_$(1)_$(3).lib"; exit 1; }
