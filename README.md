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

Both levels hold spare-cell clusters for metal-only changes and are signed
off on the layouts of commit 50be546: runs band-signoff-6 (on the tree of
commit 31c436b, whose partition is the same) and top-signoff-5, each
`signoff run ... --record` on 2026-12-24, and the own checks of the same
layouts. Release 1.2 (commit 43d769e, below) built them again from a fresh
clone with the same figures. The pictures in `doc/images/` are of the same layouts.

* **RTL freeze** at commit 0553779; RTL unchanged since.
* **`lpm_band`: SIGNOFF PASS** (30 checks, goals included): die 11,246 um2
  against the goal of 11,250 um2, utilization 54.3% (54.0% without the
  spares), setup +34.8 ps SS, hold +8.9 ps FF, IR 0.322% VDD / 0.434% VSS,
  40.6 mW, mutants 30/30 and 20/20, global routing with no overflow.
* **`lpm_top`: SIGNOFF PASS** (31 checks, goals included): die
  116,838 um2 against 118,000 um2, func setup +27.7 ps at SS (`u_readout.cyc_q[5]` to
  `u_readout.phi_q[15]`), hold +10.5 ps FF, IR of the top alone 0.69% /
  0.49%, mutants 28/30 and 17/20, coverage 98.95% / 98.12%, 331.4 mW,
  faults 7 of 7 caught, global routing with no
  overflow at placement seeds 1 to 6 and 2 gcell edges over at seed 7
  (`runs/top_route_7.rst`; release 1.1 had 14 at seed 2).
* **Spare cells**: 230 in 10 clusters a partition (1.11% of its placed
  cells) and 414 in 18 at the top (1.40%), every cell within 40 um of a
  cluster (`runs/spare_cells.rst`). One metal-only trial at each level
  kept every cell in place and passed the frozen sign-off subset
  (`runs/eco_trials.rst`).
* **Own checks** pass (reports, spare clusters, scan flush and capture at
  both levels, reset check, flat timing, flat clock, summed IR, spare
  leakage). The pending list is empty.

| target | limit | measured | run |
|---|---|---|---|
| clk_core, partition | 0.853333 ns | setup +34.8 ps SS, hold +8.9 ps FF | band-signoff-6 |
| clk_core, top | 0.853333 ns | setup +27.7 ps SS, hold +10.5 ps FF | top-signoff-5 |
| flat timing, both levels | no negative slack | func SS setup +18.5 ps, hold +28.8 ps; FF hold +9.0 ps, setup +214.3 ps; shift SS setup +575.8 ps | `make flat-timing` |
| throughput | 38,000 cycles | 35,024 cycles | bench `workload` |
| insertion, both levels | 595 ps | 481.8 ps SS, 289.7 ps FF | `make flat-clock` |
| skew, whole domain | 100 ps | 23.8 ps SS, 25.0 ps FF | `make flat-clock` |
| skew split (DR-12) | 40 / 20 / 20 ps | 13.5 / 5.7 / 12.8 ps SS, 12.5 / 12.9 / 11.3 ps FF | `make flat-clock` |
| IR summed | 2% | 0.503% VDD, 0.654% VSS | `make ir-sum` |
| IR split (plan) | 1.5% top, 0.5% partition | top 0.181% / 0.221%, partition 0.322% / 0.434% | `make ir-sum` |
| partition outline | 11,250 um2 | 11,246 um2, utilization 54.3% (54.0% without spares) | band-signoff-6, `make reports` |
| top outline | 118,000 um2 | 116,838 um2 | top-signoff-5 |
| global route overflow | none | 0 gcell edges at both levels; top at seeds 1 to 7: 0, 0, 0, 0, 0, 0, 2 | flow logs, `make seeds-top` |
| spare cells | 1% of placed cells, 40 um reach | 1.11% and 29.3 um partition, 1.40% and 37.2 um top | `make report-spares` |
| spare leakage, SS | none | 2.56 uW a partition, 4.60 uW top, 0.43% of the design's | `make spare-leakage` |
| channels | 12 um | 10.37 to 10.80 um | `make reports` |
| hold buffers | 10% of cell area | 5.46% partition, 3.14% top | `make reports` |
| SLVT | 28% of cells | 4.4% partition, 6.0% top | `make reports` |
| cells (corrected plan) | 16,700 / 20,100 / 192,000 placed | 16,685 / 20,132 / 195,701 placed | `make reports` |

Flat timing counts 294 unclocked registers: the spare flops (30 a
partition, 54 at the top), whose clocks are tied low.

How each figure came about, and what failed on the way, is in `runs/`
(`runs/README.rst`, with one record a run).

## Build and test

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the model's tests, the own reports' tests, every bench run of both
levels in the simulator with the RTL's assertions on, `signoff run --only
lock,design,bench,mutants` at both levels, the partition's flow through
global placement with its constraint, macro and supply checks, the
equivalence of that placed netlist with the RTL, the floorplan and scan target
check on the legalized partition, the ECO stage's own tests, and `signoff run
--early` at both levels.

The whole build, from a clean checkout to both levels' GDS, sign-off and the
own reports (a stage is redone when the content of its inputs changes):

    make signoff

Sign-off's `record` check compares each run's main figures with
`runs/signoff.csv` (within 2%), so this rebuild also checks that the
committed figures come back.

**Release 1.2** is commit 43d769e (tag `release-1.2`,
`doc/release_notes.rst`), with the layouts of commit 50be546. From a fresh
clone of it, `make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release` took 59
minutes (2026-12-24, 07:38 to 08:37 UTC) and ended with exit 0: `SIGNOFF
PASS lpm_band: 31 passed` and `SIGNOFF PASS lpm_top: 32 passed` with the
release bars, `lock`, `rebuilt` and `record` included, every own check
passing, and `make handoff` writing its manifest of 22 views (excerpts in
`runs/signoff/*_release.txt`). Both levels' final DEF and netlist have the
checksums of the signed-off build, and the flat clock and summed drop
reports equal the copies in `runs/flat/`.

Release 1.1 (commit 3f4808c) had the same RTL and constraints, layouts
without spare cells, and a top whose global routes ended 14 gcell edges
over at placement seed 2 (top-signoff-4: func setup +25.9 ps at SS).
Release 1.0 (commit eba5474) had the top's earlier placement. Release 1.2
replaces both.

Other targets: `make vectors` (bench vectors from the model), `make sim-long`
(full scale at `AVG_LOG2 = 8`, 256 snapshots, about six minutes),
`make back-end-band`, `make place-top`, `make reports`, `make report-spares`,
`make spare-leakage`, `make images-spares`, `make -j3 seeds-top` (the top's
global routes at placement seeds 1 to 7) and `make through-slack`
(slack through named pins).

Metal-only changes after the freeze: `make eco-band ECO=NAME` or `make
eco-top ECO=NAME` applies `eco/NAME/change.tcl` to the level's signed-off
database and writes the variant to `build/LEVEL/eco/NAME/`; `make
eco-signoff-band ECO=NAME` or `make eco-signoff-top ECO=NAME` judges it with
the frozen sign-off subset (`doc/integration.rst`, section Metal-only
changes). The trials on the release's layouts are in `runs/eco_trials.rst`,
the first one, on scratch copies, in `runs/eco_trial_1.rst`. `make signoff`
builds no ECO variant: the trials are not part of the release.

## Tools

The project needs the `signoff` command (version 1.6d): it is the sign-off of
both levels, configured in `signoff/`. Only its SIGNOFF PASS counts as signed
off. Synthesis, place and route, simulation and equivalence use the tools that
`tools/README.rst` lists with their versions and steps; layout scripts use
OpenROAD's commands and OpenROAD-flow-scripts' variables (`flow/`), and two
of laypnr's own, which `tools/README.rst` names. Python 3.11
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
| `runs/` | run table and run records, sign-off excerpts, copies of the flat reports |
| `tests/` | tests of the model and scripts, own gate-level checks |

## Open work and known weaknesses

* The top's global routes end two gcell edges over the derated capacity
  (M4, real tracks free) at placement seed 7; seeds 1 to 6 end with none
  (`runs/top_route_7.rst`). The seeds other than the flow's were judged at
  global route only.
* The flow's own final report of the top times each corner in a session
  of its own. On `ig_ready` it reads less hold at FF than sign-off does: its
  timer counts the output's -D from its reference register's late clock
  arrival, OpenSTA from the early one (`runs/flow_reports.rst`).
* The spare cells are LVT only, so a clone of an SLVT gate is slower: the
  partition's trial lost 46.5 ps of setup on the moved load, still with
  +28.0 ps left (`runs/eco_trials.rst`). No trial used a spare flop, and no
  functional change with an RTL patch was tried on the release's layouts.
* The top's five remaining mutant survivors (11, 18, 93, 97, 99) have no
  killing test. No stimulus that the specification allows reaches them in a
  bench run; `doc/verification.rst` gives the argument for each.
* Figures that rest on the SRAMs' typical-only views, derated by 10%, are
  estimates. DRC runs on the windows that sign-off draws, not on the whole
  die. `doc/integration.rst` lists the other weaknesses.
