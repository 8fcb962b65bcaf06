# Equivalence checks (eqcheck) with the reference writer of gatesyn and the netlist writer of laypnr
#
# mk/equiv.mk calls these commands by stage; it names no tool itself. Each
# command takes plain lists (tops, files, ports, clocks) and spells out the
# tool's own options here.

EQUIV_EXE := eqcheck
EQUIV_THREADS := 4

# Wall-clock budget of one proof. With 600 s or less the checker took another
# path on the partition: 37 s in place of 4 s for the same inputs and answer.
EQUIV_BUDGET_S := 900
EQUIV_TOOLS := tools/eqcheck

# Libraries: the slow corner of the three flavours that synthesis and layout
# use. Only the cell functions matter to the check.
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
equiv_macro_libs = $(foreach macro,$(1),$(EQUIV_LIB_DIR)/$(macro).lib)

# Reference: the RTL as one flat module of word-level cells, with the ports
# of its black boxes in FILE.boxes.
# $(1) top, $(2) sources, $(3) reference file, $(4) libraries,
# $(5) outputs to remove, $(6) modules kept as black boxes
equiv_reference = $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(4)) \
  $(addprefix --remove-port ,$(5)) $(addprefix --blackbox ,$(6)) \
  --threads $(EQUIV_THREADS) --findings $(3).findings -o $(3) $(2)

# Netlist of a placed layout, without the given ports.
# $(1) LEF files (technology first), $(2) DEF, $(3) Verilog written, $(4) ports to remove
equiv_layout_netlist = EQUIV_LEFS="$(1)" EQUIV_DEF=$(abspath $(2)) EQUIV_REMOVE_PORTS="$(4)" \
  EQUIV_NETLIST=$(abspath $(3)) $(PNR_EXE) -threads $(EQUIV_THREADS) -exit $(EQUIV_TOOLS)/write_netlist.tcl

# Job file in the run folder; the inputs lie in its folder in/.
# $(1) run folder, $(2) top, $(3) libraries, $(4) clocks, $(5) inputs held as
# NAME=0|1, $(6) on or off for the guard against pulses on clocks, clears and
# crossings, $(7) wall-clock budget in seconds
equiv_job = $(FLOW_PYTHON) $(EQUIV_TOOLS)/make_job.py --out $(1)/job.yaml --top $(2) \
  --golden in/ref.v --boxes in/ref.v.boxes --candidate in/net.v \
  $(addprefix --lib ,$(3)) $(addprefix --clock ,$(4)) $(addprefix --hold ,$(5)) \
  --control-rule $(6) --threads $(EQUIV_THREADS) --budget-s $(7)

# Proof: runs in the real folder, because the checker refuses a path through a
# symbolic link (build/ is one). Only exit 0 passes; 1 is a difference, 2 no
# answer, 3 to 5 a refused input or a tool that could not run. The first
# differences and the verdict are shown, the whole output stays in prove.log.
# $(1) run folder
equiv_prove = cd "$$(realpath $(1))" && \
  $(EQUIV_EXE) --config job.yaml > prove.log 2>&1; status=$$?; \
  grep -E 'Found difference' prove.log | cut -c1-300; \
  grep -E 'Verdict:' prove.log; \
  echo "exit $$status"; exit $$status
