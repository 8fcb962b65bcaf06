# Equivalence of the netlists with the RTL: the partition as placed, the top as synthesized
#
# Each target writes the reference from the RTL, a copy of the netlist and the
# job into a run folder under build/equiv/, then runs the proof. Any answer
# but "equivalent" fails the target, also a proof that ends without an answer.

# The commands of each step come from the tool layer.
EQUIV_STEPS := $(wildcard tools/*/equiv.mk)
include $(EQUIV_STEPS)

EQUIV_BUILD ?= $(BUILD)/equiv
EQUIV_BAND_RUN := $(EQUIV_BUILD)/band
EQUIV_TOP_RUN := $(EQUIV_BUILD)/top

# Sources and netlists; a run against a changed copy overrides these.
EQUIV_BAND_SOURCES ?= $(BAND_RTL)
EQUIV_BAND_DEF ?= $(BAND_BUILD)/placed.def
EQUIV_TOP_SOURCES ?= $(TOP_RTL) rtl/band/lpm_band.sv
# The top's fragment is read after this one, so its names are not used in
# the prerequisites.
EQUIV_TOP_NETLIST ?= $(BUILD)/lpm_top/synth/lpm_top.v

# runs one step into the run folder's log and times it into times.txt; the
# log's tail is shown when the step fails
# $(1) run folder, $(2) step, $(3) command
equiv_timed = start=$$($(STAGE_CLOCK)); ( $(3) ) > $(1)/$(2).log 2>&1; status=$$?; \
  echo "$(2) $$(( $$($(STAGE_CLOCK)) - start )) s" >> $(1)/times.txt; \
  if [ $$status -ne 0 ]; then tail -20 $(1)/$(2).log; fi; exit $$status

# the same for the proof, which keeps its own log and shows its verdict
equiv_timed_proof = start=$$($(STAGE_CLOCK)); ( $(call equiv_prove,$(1)) ); status=$$?; \
  echo "prove $$(( $$($(STAGE_CLOCK)) - start )) s" >> $(1)/times.txt; exit $$status

# empties a run folder, so that no file of an earlier run is judged; fails
# if the tool layer gave no commands
equiv_fresh = test -n "$(EQUIV_STEPS)" && rm -rf $(1) && mkdir -p $(1)/in

.PHONY: equiv-band equiv-top

# Partition: the scan-stitched layout after global placement. The SRAMs are
# compared at their pins. Scan shift is held off (scan_en at 0), and scan_out
# is removed from both sides, because the RTL ties it low and the stitch
# drives it. scan_in stays a free input of both.
EQUIV_BAND_LIBS := $(EQUIV_CELL_LIBS) $(call equiv_macro_libs,$(BAND_MACROS))

equiv-band: $(EQUIV_BAND_DEF)
	$(call equiv_fresh,$(EQUIV_BAND_RUN))
	$(call equiv_timed,$(EQUIV_BAND_RUN),reference,$(call equiv_reference,$(BAND),$(EQUIV_BAND_SOURCES),$(EQUIV_BAND_RUN)/in/ref.v,$(EQUIV_BAND_LIBS),scan_out,))
	$(call equiv_timed,$(EQUIV_BAND_RUN),netlist,$(call equiv_layout_netlist,$(BAND_LEFS),$(EQUIV_BAND_DEF),$(EQUIV_BAND_RUN)/in/net.v,scan_out))
	$(call equiv_job,$(EQUIV_BAND_RUN),$(BAND),$(EQUIV_BAND_LIBS),clk_core,scan_en=0,on,$(EQUIV_BUDGET_S))
	$(call equiv_timed_proof,$(EQUIV_BAND_RUN))
	cat $(EQUIV_BAND_RUN)/times.txt

# Top: the synthesized netlist, with the partitions as black boxes compared at
# their pins. The two clocks are asynchronous, so the guard against pulses on
# clocks, clears and crossings is off. Synthesis has no scan yet at this level,
# so scan_en stays free and scan_out is compared.
equiv-top: $(EQUIV_TOP_NETLIST)
	$(call equiv_fresh,$(EQUIV_TOP_RUN))
	$(call equiv_timed,$(EQUIV_TOP_RUN),reference,$(call equiv_reference,$(TOP),$(EQUIV_TOP_SOURCES),$(EQUIV_TOP_RUN)/in/ref.v,$(EQUIV_CELL_LIBS),,$(BAND)))
	cp $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_RUN)/in/net.v
	$(call equiv_job,$(EQUIV_TOP_RUN),$(TOP),$(EQUIV_CELL_LIBS),clk_core clk_mgmt,,off,$(EQUIV_BUDGET_S))
	$(call equiv_timed_proof,$(EQUIV_TOP_RUN))
	cat $(EQUIV_TOP_RUN)/times.txt
