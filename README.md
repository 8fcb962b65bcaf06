# Cessnock-LPM

Cessnock-LPM is the longitudinal power monitor of a 1.6T coherent DSP. It takes
snapshots of the dispersion equalizer's 2048-bin spectrum, correlates
four-wave-mixing products of each 256-bin band with every band at 16 frequency
offsets, and maps the correlations onto a 32-point grid of power against
distance along the fiber. It is built in ASAP7 at 1.171875 GHz as one top,
`lpm_top`, and eight copies of one hardened partition, `lpm_band`, with four
SRAMs each.

![lpm_top, routed, with the eight partitions](doc/images/lpm_top_routed.png)

## Status

The partition `lpm_band` is signed off: `signoff run signoff/lpm_band.toml`
gives SIGNOFF PASS (27 checks; excerpt in `runs/signoff/lpm_band.txt`, tree of
commit ac355ac, and rerun with the same figures on commit 0553779). The top `lpm_top` is routed with its GDS, but its
whole sign-off run had not finished when these figures were taken, so **the
block is not signed off**. Open items stand in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| clk_core at SS, 5% OCV, partition | 0.853333 ns | setup +40.6 ps, hold at FF +6.3 ps | partition sign-off |
| clk_core at SS, 5% OCV, top alone | 0.853333 ns | setup 0.0 ps (TNS 0), hold +31.1 ps; FF setup +167.4 ps, hold +9.6 ps | top flow, final stage |
| flat timing, both levels, func | no negative slack | SS setup 0.0 ps, hold +24.4 ps; FF setup +163.3 ps, hold +9.4 ps | `make flat-timing` on the first routed top |
| throughput | at most 38,000 cycles | 35,024 cycles a snapshot | bench run `workload` |
| clock insertion, both levels | at most 595 ps | 489.3 ps max (nominal SS) | top flow clock report, final stage |
| skew over the whole domain | at most 100 ps | 37.0 ps | top flow clock report |
| partition pins spread / top flops against partition flops | 20 ps / 20 ps (plan) | 5.4 ps / 1.3 ps | top flow clock report |
| skew inside a partition | 40 ps (plan) | 14.6 ps | partition flow, final |
| partition utilization | 54% | 52.3% (final) | partition flow, final |
| channels between partitions | at most 12 um | 10.8 um | top flow, final |
| hold buffers | under 10% of cell area | 5.47% partition, 4.73% top | flows, final |
| SLVT share | at most 28% | 4.1% partition, 4.8% top | flows, final |
| static IR drop, partition | 0.5% (plan share of 2%) | 0.47% | partition sign-off |
| static IR drop, both levels summed | 2% | not measured: the top's sign-off ir had not run | open |
| cells | about 25,000 a partition, 16,000 top | 16,681 a partition, 20,236 top at first synthesis; 29,606 placed at the top | synthesis, top flow |
| placed timing, within 5% of the period | worst slack at least -43 ps | partition +13.1 ps, top +16.1 ps (+23.0 ps on the final tree) | runs band-place-1, top placement |

The planned sizes were estimates. The partition is 33% under 25,000 cells,
because its carry-save trees map onto full-adder cells (cell area is 16%
under); the top is 26% over 16,000, mostly the readout's 64-bit grid ring and
result bank. With eight partitions the block has about 154,000 cells after
synthesis against the 216,000 estimated. Nothing was padded.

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

## Open work

* The top's whole sign-off run (`runs/signoff/lpm_top.txt`, 44 minutes) ends
  in SIGNOFF FAIL with 26 checks passing, slack, clocks, electrical, sdc, ir,
  drc and lvs among them (setup 0.0 ps at SS with TNS 0, hold +9.5 ps at FF,
  top-alone drop 1.53% VDD and 1.91% VSS). What remains:
  * equiv and rtl: the partitions' `scan_in` pins are stitched through the
    top's flops in layout, which the comparison with the netlist does not
    accept (pending);
  * record: the top's figures are not yet in `runs/signoff.csv`;
  * two pending rows that no longer fail must be removed before the next
    run (done in `signoff/pending` of this commit).
* The summed static drop of both levels (`make ir-sum`) is 2.38% on VSS
  against 2%: the top's VSS bumps (55 against 72 for VDD) need a denser
  lattice.
* Global route of the top ends with 5 gcell edges one track over the derated
  capacity; detailed routing is clean.
* Mutants: the top keeps six survivors (27 of 30 and 17 of 20, above the
  bars); each is explained in `doc/verification.rst`.
* Scan capture is not simulated; only the shift is.
* RTL freeze has not been declared.
