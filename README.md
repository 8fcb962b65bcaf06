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

**Release 1.3** (commit 109d95a, `doc/release_notes.rst`) is release 1.2's
base layout with one functional change in metal only at the top:
`STATUS.result_overrun` (bit 4, W1C) and `ID` 0x4C504D02, whose low byte is
the register map's revision. The change, `eco/status_overrun`, wires 14
spare cells of the top's clusters c05 and c06; no cell was added, moved,
resized or removed, and sign-off's frozen check holds the base layers,
placements, pins and outline of the rebuilt base, whose final DEF and
netlist have release 1.2's checksums (`runs/eco_release_1_3.rst`). The
partition is release 1.2's. `rtl/` and `tb/` stay release 1.2's, so that
make rebuilds the base; release 1.3's RTL and bench are
`eco/status_overrun/rtl.patch`, applied to a copy (`make eco-src-top`).

* **`lpm_top` 1.3: SIGNOFF PASS** (32 checks, top-signoff-6, `--record`):
  die 116,838 um2, func setup +27.7 ps at SS (`u_readout.cyc_q[5]` to
  `u_readout.phi_q[15]`), hold +10.5 ps FF, IR of the top alone 0.69% /
  0.49%, 331.4 mW, mutants 29/30 and 17/20, coverage 98.95% / 98.12%,
  faults 7 of 7, frozen 5 of 5 with no base-layer change; and `SIGNOFF PASS lpm_top: 33 passed; not applicable: antenna` with the release bars from a fresh clone (top-release-1.3, `lock`, `rebuilt` and `record` included).
  Equiv proves the changed layout against the resynthesized 1.3 RTL; the
  bench, gate-level run, coverage and mutants run on the patched copy.
* **`lpm_band`: SIGNOFF PASS** (31 checks with the release bars,
  band-release-1.3), release 1.2's partition built again: die 11,246 um2,
  utilization 54.3% (54.0% without the spares), setup +34.8 ps SS, hold
  +8.9 ps FF, IR 0.322% VDD / 0.434% VSS, 40.6 mW.
* **Checks that fail on bad input:** a wrong copy of the change with read
  bit 4 on CTRL's address fails `equiv`, and one that swaps a base cell to
  LVT fails `frozen` (`tests/cases/eco/`, `runs/eco_release_1_3.rst`).
* **Own checks** pass on the released layouts (reports, spare clusters with
  the 14 in use, scan flush and capture at both levels with the new flop on
  chain 1, reset check, flat timing, flat clock, summed IR, spare leakage).
  The pending list is empty.
* **Spare cells**: 230 in 10 clusters a partition and 400 left at the top
  (414 placed), every cell within 40 um of a cluster with spares left.

| target | limit | measured | run |
|---|---|---|---|
| clk_core, partition | 0.853333 ns | setup +34.8 ps SS, hold +8.9 ps FF | band-signoff-6 |
| clk_core, top | 0.853333 ns | setup +27.7 ps SS, hold +10.5 ps FF | top-signoff-6 |
| flat timing, both levels | no negative slack | func SS setup +18.5 ps, hold +28.8 ps; FF hold +9.0 ps, setup +214.3 ps; shift SS setup +575.0 ps | `make flat-timing` |
| throughput | 38,000 cycles | 35,024 cycles | bench `workload` |
| insertion, both levels | 595 ps | 481.8 ps SS, 289.7 ps FF | `make flat-clock` |
| skew, whole domain | 100 ps | 23.8 ps SS, 25.0 ps FF | `make flat-clock` |
| skew split (DR-12) | 40 / 20 / 20 ps | 13.5 / 5.7 / 12.8 ps SS, 12.5 / 12.9 / 11.3 ps FF | `make flat-clock` |
| IR summed | 2% | 0.503% VDD, 0.654% VSS | `make ir-sum` |
| IR split (plan) | 1.5% top, 0.5% partition | top 0.181% / 0.221%, partition 0.322% / 0.434% | `make ir-sum` |
| partition outline | 11,250 um2 | 11,246 um2, utilization 54.3% (54.0% without spares) | band-signoff-6, `make reports` |
| top outline | 118,000 um2 | 116,838 um2 | top-signoff-6 |
| global route overflow | none | 0 gcell edges at both levels; top at seeds 1 to 7: 0, 0, 0, 0, 0, 0, 2 | flow logs, `make seeds-top` |
| spare cells | 1% of placed cells, 40 um reach | 1.11% and 29.3 um partition, 1.35% and 37.1 um top (14 in use) | `make report-spares` |
| spare leakage, SS | none | 2.56 uW a partition, 4.62 uW top (the 14 in use included), 0.43% of the design's | `make spare-leakage` |
| channels | 12 um | 10.37 to 10.80 um | `make reports` |
| hold buffers | 10% of cell area | 5.46% partition, 3.14% top | `make reports` |
| SLVT | 28% of cells | 4.4% partition, 6.0% top | `make reports` |
| cells (corrected plan) | 16,700 / 20,100 / 192,000 placed | 16,685 / 20,132 / 195,701 placed | `make reports` |

Flat timing counts 293 unclocked registers: the unused spare flops (30 a
partition, 53 at the top), whose clocks are tied low. Unless a row names
another run, the figures are of the released layouts, release 1.3.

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
check on the legalized partition, the check that run `overrun`'s first
same-cycle trial writes in the publish cycle (`make sim-overrun-check`),
the ECO stage's own tests, and `signoff run --early` at both levels.

The whole build, from a clean checkout to both levels' GDS, sign-off and the
own reports (a stage is redone when the content of its inputs changes):

    make signoff

Sign-off's `record` check compares each run's main figures with
`runs/signoff.csv` (within 2%), so this rebuild also checks that the
committed figures come back.

**Release 1.3** is commit 109d95a (`doc/release_notes.rst`). From a fresh
clone of it beside the locked limits, `make signoff SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--release` ran 2026-12-24 15:38:57 to 17:16:13 UTC (97 minutes,
beside a `--record` run of the top) and ended with exit 0: `SIGNOFF PASS
lpm_band: 31 passed` and `SIGNOFF PASS lpm_top: 33 passed` with the release
bars, `lock`, `rebuilt`, `record` and `frozen` included, every own check
passing, and `make handoff` writing its manifest of 22 views (excerpts in
`runs/signoff/*_release.txt`, views in `doc/release_views.inc`). The
rebuilt base passed its checksum check, and the released top's DEF and
netlist have the SHA-256 of the build that top-signoff-6 judged.

Release 1.3 is rebuilt from its commit 109d95a: `make signoff` in a
checkout of that commit. Its function is now in `rtl/`, and the present
tree builds and signs off the top from `rtl/` directly; `eco/status_overrun`
stays as the record of the change and no target applies it. The locked
limits changed after release 1.3: they add power goals of 28.0 mW for the
partition and 232 mW for the top, against release 1.3's 40.6 mW and
331.4 mW (band-signoff-6, top-signoff-6). Sign-off's `lock` check compares
a checkout with the present lock, so a rebuild of 109d95a is no longer
judged against the limits it was released with (not run here).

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
the first one, on scratch copies, in `runs/eco_trial_1.rst`
(`eco/README.rst`). The trials are not part of the release.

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
  +28.0 ps left (`runs/eco_trials.rst`). Release 1.3's read data bit 4 lost
  126 ps of flat setup through its spares and keeps +46.4 ps. No functional
  change on the partition has been made.
* The project's flat timing reads the flow's extraction, which holds about
  10% more capacitance than sign-off's own: on the top's worst path it reads
  +18.5 ps against sign-off's +27.7 ps, and equals it with sign-off's SPEF
  (`runs/flat_correlation.rst`). In a flat session the constraints' mean
  port-register arrival also takes in the partitions' registers, which
  moves input-port budgets by about 3.7 ps; this was left as it is.
* The bench's same-cycle trials of `STATUS.result_overrun` rest on the
  publish following its frame at a fixed distance when nothing else
  computes, which the interface does not state, and start at an offset
  measured on this RTL (36,380 core cycles). A W1C of bit 4 is tried in the
  publish cycle only. No drawn mutant fell in the new logic; copies of the
  RTL without the in-time term fail the run `overrun`.
* The top's four mutant survivors in top-signoff-6 (18, 93, 97, 99) have no
  killing test; mutant 11 of release 1.2 is now proved to change no output. No stimulus that the specification allows reaches them in a
  bench run; `doc/verification.rst` gives the argument for each.
* Figures that rest on the SRAMs' typical-only views, derated by 10%, are
  estimates. DRC runs on the windows that sign-off draws, not on the whole
  die. `doc/integration.rst` lists the other weaknesses.
