# Own reports on the built levels, and the tests of their scripts.
# Each report prints NAME value limit PASS|FAIL; run through the pending gate,
# it fails on a miss that signoff/pending does not list.

PYTHON ?= python3
CHECKS := scripts/checks
GATE := $(PYTHON) $(CHECKS)/pending_gate.py --

BAND_SYNTH := build/lpm_band/synth.v
TOP_SYNTH := build/lpm_top/synth/lpm_top.v
BAND_DEF := build/lpm_band/final/lpm_band.def
TOP_DEF := build/lpm_top/final/lpm_top.def
BAND_LEF := build/lpm_band/lpm_band.lef

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef)
SRAM_LEFS := $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeregfile_128x64.lef
BAND_LEF_ARGS := $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS))
TOP_LEF_ARGS := $(addprefix --lef ,$(CELL_LEFS) $(BAND_LEF))

.PHONY: reports report-cells report-slvt report-utilization report-channels report-hold report-spares checks-test

reports: report-cells report-slvt report-utilization report-channels report-hold report-spares

report-cells:
	$(GATE) $(PYTHON) $(CHECKS)/cell_count.py --band $(BAND_SYNTH) --top $(TOP_SYNTH)

report-slvt:
	$(GATE) $(PYTHON) $(CHECKS)/slvt_share.py $(BAND_DEF) --name band_slvt_share_pct
	$(GATE) $(PYTHON) $(CHECKS)/slvt_share.py $(TOP_DEF) --name top_slvt_share_pct

report-utilization:
	$(GATE) $(PYTHON) $(CHECKS)/utilization.py $(BAND_DEF) $(BAND_LEF_ARGS)

report-channels:
	$(GATE) $(PYTHON) $(CHECKS)/channels.py $(TOP_DEF) --lef $(BAND_LEF)

report-hold:
	$(GATE) $(PYTHON) $(CHECKS)/hold_buffers.py $(BAND_DEF) --name band_hold_buffer_area_pct $(BAND_LEF_ARGS)
	$(GATE) $(PYTHON) $(CHECKS)/hold_buffers.py $(TOP_DEF) --name top_hold_buffer_area_pct $(TOP_LEF_ARGS)

report-spares:
	$(GATE) $(PYTHON) $(CHECKS)/spare_cells.py $(BAND_DEF) --level band $(BAND_LEF_ARGS)
	$(GATE) $(PYTHON) $(CHECKS)/spare_cells.py $(TOP_DEF) --level top $(TOP_LEF_ARGS)

checks-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/checks
