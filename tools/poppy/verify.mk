# Gate-level and four-state simulation (poppy) and the layout's netlist (laypnr) for mk/verify.mk
#
# mk/verify.mk calls these commands by step; it names no tool itself.

VERIFY_SIM_EXE := poppy
VERIFY_THREADS := 3
# A run takes seconds; one that passes this limit is killed and fails.
VERIFY_WALL_S := 120

# Four-state simulation of a bench, from every register unknown. The cells'
# specify blocks are off, so the netlists run with zero delay; the benches
# sample half a period away from the active edge.
# $(1) file list, $(2) bench module
verify_simulate = timeout $(VERIFY_WALL_S) $(VERIFY_SIM_EXE) sim -f $(1) --top $(2) --seed 1 \
  -nospecify --timescale 1ns/1ps --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS)

# Verilog of a placed or routed layout.
# $(1) LEF files (technology first), $(2) DEF, $(3) Verilog written
verify_layout_netlist = NETLIST_LEFS="$(1)" NETLIST_DEF=$(abspath $(2)) NETLIST_VERILOG=$(abspath $(3)) \
  timeout $(VERIFY_WALL_S) $(PNR_EXE) -threads $(VERIFY_THREADS) -exit tests/scan/placed_netlist.tcl
