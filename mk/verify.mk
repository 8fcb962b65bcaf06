# Own gate-level checks: scan chain flush and scan capture of the partition
# and the top, four-state reset of the top
#
# Sign-off neither traces the scan chains nor looks for unknown outputs after
# reset, so these targets do. Each writes a fresh run folder under
# build/verify/ and fails on a miss, a missing input, a crash or a time-out.

# The commands of each step come from the tool layer.
VERIFY_STEPS := $(wildcard tools/*/verify.mk)
include $(VERIFY_STEPS)

VERIFY_BUILD ?= $(BUILD)/verify
VERIFY_PYTHON := python3
VERIFY_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
VERIFY_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
VERIFY_CELL_LEFS := $(VERIFY_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(VERIFY_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Inputs; a run against a changed copy overrides these.
SCAN_BAND_NETLIST ?= $(BUILD)/lpm_band/final/lpm_band.v
SCAN_BAND_ORDER ?= $(BUILD)/lpm_band/scan_chain.txt
SCAN_BAND_LEF ?= $(BUILD)/lpm_band/lpm_band.lef
SCAN_TOP_DEF ?= $(firstword $(wildcard $(BUILD)/lpm_top/final/lpm_top.def) $(BUILD)/lpm_top/placed.def)
SCAN_TOP_ORDER ?= $(BUILD)/lpm_top/scan_chains.txt
# Plusargs added to either capture bench, only for the runs that must fail
# (Verification, section Scan capture)
SCAN_CAPTURE_PLUSARGS ?=
# Files that replace the RTL files of the same name in the reset check
XPROP_PATCHED ?=
# The reset check's clk_core period: design.json's, as mk/sim.mk reads it
XPROP_PLUSARGS ?= +period_ns=$(SIM_PERIOD_NS)

SCAN_BAND_RUN := $(VERIFY_BUILD)/scan_band
SCAN_TOP_RUN := $(VERIFY_BUILD)/scan_top
SCAN_CAPTURE_RUN := $(VERIFY_BUILD)/capture_top
SCAN_CAPTURE_BAND_RUN := $(VERIFY_BUILD)/capture_band
XPROP_TOP_RUN := $(VERIFY_BUILD)/xprop_top

VERIFY_RTL := rtl/common/lpm_pkg.sv \
  $(sort $(filter-out rtl/common/lpm_pkg.sv,$(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/band/*.sv)) $(sort $(wildcard rtl/top/*.sv))
VERIFY_SRAM_MODELS := $(sort $(wildcard tb/models/fake*.sv))
# The RTL run takes the clock gate's model from tb/models, a netlist run the kit's.
XPROP_RTL_FILES := $(filter-out $(addprefix %/,$(notdir $(XPROP_PATCHED))),$(VERIFY_RTL)) \
  $(XPROP_PATCHED) $(sort $(wildcard tb/models/*.sv))
XPROP_NETLIST_FILES := $(filter-out rtl/band/lpm_band.sv,$(filter-out $(addprefix %/,$(notdir $(XPROP_PATCHED))),$(VERIFY_RTL))) \
  $(XPROP_PATCHED) $(VERIFY_SRAM_MODELS)

# Scan chains that may leave a flop out: the reset synchronizers, whose
# asynchronous flops have no scan twin, and the spare flops, whose clock and
# scan pins are tied low until a metal-only change uses them.
SCAN_SPARE_OUTSIDE := '*spare_c*_sdfh*'
SCAN_TOP_OUTSIDE := 'u_rst_sync.u_core_sync.*' 'u_rst_sync.u_mgmt_sync.*' $(SCAN_SPARE_OUTSIDE)
SCAN_TOP_CHAINS := $(foreach c,0 1 2 3 4 5 6 7 8,--chain 'scan_in[$(c)]:scan_out[$(c)]')
# The capture bench's clock domains, numbered in this order, and the memory
# models (master:word array:read register) that it fills, since no chain holds them
SCAN_TOP_CLOCKS := --clock clk_core --clock clk_mgmt
SCAN_CAPTURE_MEMORIES := fakeram7_64x256:words_q:rd_out fakeram7_128x64:words_q:rd_out \
  fakeregfile_128x64:words_q:rdata_out
# The search for loads that open the clock gates: the functional inputs that
# the bench drives and the inputs held in capture (clocks are held low). At
# the top it also looks for loads that change each clk_mgmt flop, which has
# no clock gate and whose random captures change few flops.
SCAN_TOP_CAPTURE_PORTS := $(addprefix --capture-input ,ig_valid ig_sof ig_data reg_req reg_we reg_addr reg_wdata) \
  --capture-fixed scan_en=0 --capture-fixed rst_n=1 --capture-change clk_mgmt
SCAN_BAND_CAPTURE_PORTS := $(addprefix --capture-input ,rst_n bc_valid bc_addr bc_data xi_valid xi_data \
  sq_go sq_round sq_half ro_en ro_addr) --capture-fixed scan_en=0

# fails, naming each missing file and what makes it
# $(1) target, $(2) files, $(3) what makes them
verify_require = missing=0; for file in $(2); do \
  if [ ! -s $$file ]; then echo "$(1): FAIL: $$file is missing; $(3) makes it"; missing=1; fi; \
  done; exit $$missing

verify_fresh = test -n "$(VERIFY_STEPS)" && rm -rf $(1) && mkdir -p $(1)

# Copies of the kit's cell models for every flavour, listed in cells.f
verify_cells = $(VERIFY_PYTHON) tests/scan/cell_models.py --kit $(VERIFY_KIT_MODELS) \
  --out $(1)/cells --list $(1)/cells.f > /dev/null

# runs one step into the run folder's log and times it into times.txt
# $(1) run folder, $(2) step, $(3) command
verify_step = start=$$(date +%s.%N); ( $(3) ) > $(1)/$(2).log 2>&1; status=$$?; \
  awk -v step=$(2) -v start=$$start -v end=$$(date +%s.%N) \
    'BEGIN { printf "%-18s %6.1f s\n", step, end - start }' >> $(1)/times.txt; \
  (exit $$status)

# the same, showing the log's tail when the step fails
verify_step_tail = $(call verify_step,$(1),$(2),$(3)) || { tail -20 $(1)/$(2).log; false; }

# the same, showing the whole log
verify_step_log = $(call verify_step,$(1),$(2),$(3)); status=$$?; cat $(1)/$(2).log; (exit $$status)

# A bench run passes when the simulator ends without error and the bench's
# last verdict is BENCH PASS. Its summary lines are shown.
# $(1) run folder, $(2) file list, $(3) bench, $(4) step
verify_bench = $(call verify_step,$(1),$(4),$(call verify_simulate,$(2),$(3))) \
  && { grep -E '^(chain [0-9]|[0-9]+ samples|first load|pattern [0-9]|clock gate|changed flops|BENCH)' $(1)/$(4).log | sed 's/^/$(4): /'; } \
  && grep -qx 'BENCH PASS' $(1)/$(4).log && ! grep -q 'BENCH FAIL' $(1)/$(4).log \
  || { echo "$(4): FAIL, see $(1)/$(4).log"; tail -12 $(1)/$(4).log; false; }

# prints the times and ends with the run's status
verify_end = cat $(1)/times.txt; if [ $$failed -ne 0 ]; then echo "$(2): FAIL"; else echo "$(2): PASS"; fi; \
  exit $$failed

.PHONY: scan-flush-band scan-flush-top scan-capture-band scan-capture-top xprop-top

# Partition: the routed netlist in shift mode. The expected length is the
# number of flops that the flow's chain file lists, and the expected
# inversion that of the chain traced in the netlist. Both the trace and the
# flush run, so a broken chain shows in each.
scan-flush-band:
	@$(call verify_require,$@,$(SCAN_BAND_NETLIST) $(SCAN_BAND_ORDER),make back-end-band)
	@$(call verify_fresh,$(SCAN_BAND_RUN))
	@$(call verify_cells,$(SCAN_BAND_RUN))
	@failed=0; \
	$(call verify_step_log,$(SCAN_BAND_RUN),trace,$(VERIFY_PYTHON) tests/scan/trace_chains.py $(SCAN_BAND_NETLIST) \
	  --top lpm_band --chain scan_in:scan_out --order $(SCAN_BAND_ORDER) \
	  $(addprefix --outside ,$(SCAN_SPARE_OUTSIDE)) --plusargs $(SCAN_BAND_RUN)/chains.args) \
	  || failed=1; \
	{ cat $(SCAN_BAND_RUN)/cells.f; printf '%s\n' $(SCAN_BAND_NETLIST) $(VERIFY_SRAM_MODELS) \
	  tests/scan/scan_flush_lane.sv tests/scan/scan_flush_band_tb.sv; \
	  echo "-f $(SCAN_BAND_RUN)/chains.args"; } > $(SCAN_BAND_RUN)/files.f; \
	$(call verify_bench,$(SCAN_BAND_RUN),$(SCAN_BAND_RUN)/files.f,scan_flush_band_tb,flush) || failed=1; \
	$(call verify_end,$(SCAN_BAND_RUN),$@)

# Top: the netlist of its latest layout (routed, else placed) with the
# partitions' routed netlist inside, nine chains in shift mode at once
scan-flush-top:
	@$(call verify_require,$@,$(SCAN_TOP_DEF) $(SCAN_TOP_ORDER),make place-top)
	@$(call verify_require,$@,$(SCAN_BAND_NETLIST) $(SCAN_BAND_LEF),make back-end-band)
	@$(call verify_fresh,$(SCAN_TOP_RUN))
	@$(call verify_cells,$(SCAN_TOP_RUN))
	@failed=0; \
	echo "layout $(SCAN_TOP_DEF)"; \
	$(call verify_step_tail,$(SCAN_TOP_RUN),netlist,$(call verify_layout_netlist,$(VERIFY_CELL_LEFS) $(SCAN_BAND_LEF),$(SCAN_TOP_DEF),$(SCAN_TOP_RUN)/lpm_top.v)) \
	  || failed=1; \
	$(call verify_step_log,$(SCAN_TOP_RUN),trace,$(VERIFY_PYTHON) tests/scan/trace_chains.py $(SCAN_TOP_RUN)/lpm_top.v \
	  $(SCAN_BAND_NETLIST) --top lpm_top $(SCAN_TOP_CHAINS) --order $(SCAN_TOP_ORDER) \
	  $(addprefix --outside ,$(SCAN_TOP_OUTSIDE)) --plusargs $(SCAN_TOP_RUN)/chains.args) \
	  || failed=1; \
	{ cat $(SCAN_TOP_RUN)/cells.f; printf '%s\n' $(SCAN_TOP_RUN)/lpm_top.v $(SCAN_BAND_NETLIST) $(VERIFY_SRAM_MODELS) \
	  tests/scan/scan_flush_lane.sv tests/scan/scan_flush_top_tb.sv; \
	  echo "-f $(SCAN_TOP_RUN)/chains.args"; } > $(SCAN_TOP_RUN)/files.f; \
	$(call verify_bench,$(SCAN_TOP_RUN),$(SCAN_TOP_RUN)/files.f,scan_flush_top_tb,flush) || failed=1; \
	$(call verify_end,$(SCAN_TOP_RUN),$@)

# Top: capture of the same netlist, one clock domain a capture pulse. The
# trace also writes the bench's tables: each chained flop's place, domain
# and inversion, and an include that samples each flop's D pin.
scan-capture-top:
	@$(call verify_require,$@,$(SCAN_TOP_DEF) $(SCAN_TOP_ORDER),make place-top)
	@$(call verify_require,$@,$(SCAN_BAND_NETLIST) $(SCAN_BAND_LEF),make back-end-band)
	@$(call verify_fresh,$(SCAN_CAPTURE_RUN))
	@$(call verify_cells,$(SCAN_CAPTURE_RUN))
	@failed=0; \
	echo "layout $(SCAN_TOP_DEF)"; \
	$(call verify_step_tail,$(SCAN_CAPTURE_RUN),netlist,$(call verify_layout_netlist,$(VERIFY_CELL_LEFS) $(SCAN_BAND_LEF),$(SCAN_TOP_DEF),$(SCAN_CAPTURE_RUN)/lpm_top.v)) \
	  || failed=1; \
	$(call verify_step_log,$(SCAN_CAPTURE_RUN),trace,$(VERIFY_PYTHON) tests/scan/trace_chains.py $(SCAN_CAPTURE_RUN)/lpm_top.v \
	  $(SCAN_BAND_NETLIST) --top lpm_top $(SCAN_TOP_CHAINS) --order $(SCAN_TOP_ORDER) \
	  $(addprefix --outside ,$(SCAN_TOP_OUTSIDE)) --plusargs $(SCAN_CAPTURE_RUN)/chains.args \
	  --capture $(SCAN_CAPTURE_RUN)/capture_tables $(SCAN_TOP_CLOCKS) $(addprefix --memory ,$(SCAN_CAPTURE_MEMORIES)) \
	  --cell-models $(VERIFY_KIT_MODELS) $(SCAN_TOP_CAPTURE_PORTS)) \
	  || failed=1; \
	{ cat $(SCAN_CAPTURE_RUN)/cells.f; printf '%s\n' $(SCAN_CAPTURE_RUN)/lpm_top.v $(SCAN_BAND_NETLIST) $(VERIFY_SRAM_MODELS) \
	  tests/scan/scan_capture_top_tb.sv; \
	  echo "+incdir+$(SCAN_CAPTURE_RUN)"; echo "+incdir+tests/scan"; echo "-f $(SCAN_CAPTURE_RUN)/chains.args"; \
	  $(if $(SCAN_CAPTURE_PLUSARGS),printf '%s\n' $(SCAN_CAPTURE_PLUSARGS);) } > $(SCAN_CAPTURE_RUN)/files.f; \
	$(call verify_bench,$(SCAN_CAPTURE_RUN),$(SCAN_CAPTURE_RUN)/files.f,scan_capture_top_tb,capture) || failed=1; \
	$(call verify_end,$(SCAN_CAPTURE_RUN),$@)

# Partition: capture of the routed netlist, one chain and one clock domain,
# with the same tables, solved loads and checks as the top
scan-capture-band:
	@$(call verify_require,$@,$(SCAN_BAND_NETLIST) $(SCAN_BAND_ORDER),make back-end-band)
	@$(call verify_fresh,$(SCAN_CAPTURE_BAND_RUN))
	@$(call verify_cells,$(SCAN_CAPTURE_BAND_RUN))
	@failed=0; \
	echo "netlist $(SCAN_BAND_NETLIST)"; \
	$(call verify_step_log,$(SCAN_CAPTURE_BAND_RUN),trace,$(VERIFY_PYTHON) tests/scan/trace_chains.py $(SCAN_BAND_NETLIST) \
	  --top lpm_band --chain scan_in:scan_out --order $(SCAN_BAND_ORDER) $(addprefix --outside ,$(SCAN_SPARE_OUTSIDE)) \
	  --plusargs $(SCAN_CAPTURE_BAND_RUN)/chains.args --capture $(SCAN_CAPTURE_BAND_RUN)/capture_tables \
	  --capture-scope u_band --clock clk_core $(addprefix --memory ,$(SCAN_CAPTURE_MEMORIES)) \
	  --cell-models $(VERIFY_KIT_MODELS) $(SCAN_BAND_CAPTURE_PORTS)) \
	  || failed=1; \
	{ cat $(SCAN_CAPTURE_BAND_RUN)/cells.f; printf '%s\n' $(SCAN_BAND_NETLIST) $(VERIFY_SRAM_MODELS) \
	  tests/scan/scan_capture_band_tb.sv; \
	  echo "+incdir+$(SCAN_CAPTURE_BAND_RUN)"; echo "+incdir+tests/scan"; echo "-f $(SCAN_CAPTURE_BAND_RUN)/chains.args"; \
	  $(if $(SCAN_CAPTURE_PLUSARGS),printf '%s\n' $(SCAN_CAPTURE_PLUSARGS);) } > $(SCAN_CAPTURE_BAND_RUN)/files.f; \
	$(call verify_bench,$(SCAN_CAPTURE_BAND_RUN),$(SCAN_CAPTURE_BAND_RUN)/files.f,scan_capture_band_tb,capture) || failed=1; \
	$(call verify_end,$(SCAN_CAPTURE_BAND_RUN),$@)

# Reset from every register unknown: the top's RTL, then the top's RTL with
# the partitions' routed netlist, which must exist
xprop-top:
	@$(call verify_fresh,$(XPROP_TOP_RUN))
	@failed=0; \
	printf '%s\n' $(XPROP_RTL_FILES) tests/xprop/xprop_top_tb.sv $(XPROP_PLUSARGS) > $(XPROP_TOP_RUN)/rtl.f; \
	$(call verify_bench,$(XPROP_TOP_RUN),$(XPROP_TOP_RUN)/rtl.f,xprop_top_tb,rtl) || failed=1; \
	if [ -s $(SCAN_BAND_NETLIST) ]; then \
	  $(call verify_cells,$(XPROP_TOP_RUN)); \
	  { cat $(XPROP_TOP_RUN)/cells.f; printf '%s\n' $(XPROP_NETLIST_FILES) $(SCAN_BAND_NETLIST) \
	    tests/xprop/xprop_top_tb.sv $(XPROP_PLUSARGS); } > $(XPROP_TOP_RUN)/netlist.f; \
	  $(call verify_bench,$(XPROP_TOP_RUN),$(XPROP_TOP_RUN)/netlist.f,xprop_top_tb,netlist) || failed=1; \
	else \
	  echo "netlist: FAIL, $(SCAN_BAND_NETLIST) is missing; make back-end-band makes it"; \
	  failed=1; \
	fi; \
	$(call verify_end,$(XPROP_TOP_RUN),$@)
