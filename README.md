# Cessnock-LPM

Cessnock-LPM is the longitudinal power monitor of a 1.6T coherent DSP. It takes
snapshots of the dispersion equalizer's 2048-bin spectrum, correlates
four-wave-mixing products of each 256-bin band with every band at 16 frequency
offsets, and maps the correlations onto a 32-point grid of power against
distance along the fiber. It is built in ASAP7 at 1.171875 GHz as one top,
`lpm_top`, and eight copies of one hardened partition, `lpm_band`, with four
SRAMs each.

![lpm_band, routed](doc/images/lpm_band_routed.png)

## Status

STATUS_TABLE

## Build and test

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the model's tests, the own reports' tests, every bench run of both
levels in the simulator with the RTL's assertions on, `signoff run --only
lock,design,bench,mutants` at both levels, the partition's flow through
global placement with its constraint, macro and supply checks, the
equivalence of that placed netlist with the RTL, the floorplan and scan target
check, and `signoff run --early` at both levels.

The whole build, from a clean checkout to both levels' GDS, sign-off and the
own reports:

    make signoff

Other targets: `make vectors` (bench vectors from the model), `make sim-long`
(full scale at `AVG_LOG2 = 8`, 256 snapshots, about six minutes),
`make back-end-band`, `make place-top`, `make reports`.

## Tools

The project needs the `signoff` command (version 1.6d): it is the sign-off of
both levels, configured in `signoff/`. Only its SIGNOFF PASS counts as signed
off. Synthesis, place and route, simulation and equivalence use the tools that
`tools/README.rst` lists with their versions and steps; layout scripts use
OpenROAD's commands and OpenROAD-flow-scripts' variables (`flow/`). Python 3.11
with pytest runs the model's and the scripts' tests.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/`, `band/` (partition), `top/` |
| `tb/` | benches, memory and clock-gate models, model vectors |
| `model/` | bit-accurate Python model and the vector generator |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | floorplan, power grid, scan, clock tree and repair scripts |
| `tools/` | tool layer: make includes, synthesis script, tool notes |
| `scripts/` | own reports and checks, flow helpers |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, constraints, design review, integration |
| `runs/` | run table and run records, sign-off excerpts |
| `tests/` | tests of the model and scripts, own gate-level checks |
