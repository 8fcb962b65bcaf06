# Cessnock-LPM

Cessnock-LPM is the longitudinal power monitor of a 1.6T coherent DSP. It takes
snapshots of the dispersion equalizer's 2048-bin spectrum, correlates
four-wave-mixing products of each 256-bin band with every band at 16 frequency
offsets, and maps the correlations onto a 32-point grid of power against
distance along the fiber. It is built in ASAP7 at 1.25 GHz (the speed
grade, clk_core 0.800 ns), which also serves the base grade of 1.171875 GHz,
as one top, `lpm_top`, and eight copies of one hardened partition,
`lpm_band`, with four SRAMs each.

![lpm_top, routed, with the eight partitions](doc/images/lpm_top_routed.png)

## Status

**Release 1.6** is release 1.5 (the speed grade, clk_core 0.800 ns) with
three faults at the top's ports mended, on a new layout of the top. A read
of `GRID` inside the publish pass now returns the old or the new value of
its point, `STATUS.busy` stays high after a stop until the last readout and
publish are done, and `ig_ready` and `snap_req` drop at the first core edge
after `rst_n` falls. The ports, the register map (`ID` 0x4C504D02), the
fixed latencies, the publish cycle and the throughput are release 1.5's.
The port bench (`make sim-ports`) has one run for each fault, and each run
fails on release 1.5's RTL (`make sim-ports-before`). The partition and its
layout are release 1.5's (band-route-7). The top's new layout, top-route-11,
gives its trunk up to six buffers and weakens the `ig_data` inputs' hold
buffers after routing where their setup is short (`runs/port_faults.rst`).
Release 1.5 itself replaced release 1.4's layouts for 0.800 ns
(`runs/speed_1.rst`, `runs/speed_2.rst`).

* **`lpm_band`: SIGNOFF PASS** (band-signoff-8 and band-signoff-9,
  `--record`, and band-release-1.6, layout band-route-7): setup +43.2 ps SS, hold +8.7 ps FF,
  25.01 mW against the goal of 28.0 mW, IR 0.230% on both rails, die
  11,246 um2.
* **`lpm_top`: SIGNOFF PASS** (top-signoff-11, `--record`, and
  top-release-1.6, layout top-route-11): setup +25.1 ps SS, hold +9.5 ps FF, 206.98 mW against the
  goal of 232 mW, IR 0.781% / 0.716%, mutants 27/30 and 16/20, coverage
  99.0% lines, faults 8 of 8.
* **Release 1.6** is commit fcae084: from a fresh clone beside the locked
  limits, `make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release` ran
  2026-12-25 15:15:24 to 17:06:12 UTC (111 minutes) and ended with exit 0:
  `SIGNOFF PASS lpm_band: 31 passed` and `SIGNOFF PASS lpm_top: 32 passed`
  with the release bars (`lock`, `rebuilt`, `record`, `faults` and every
  goal included), every own check passing with one own miss listed, and
  22 hand-off views. Both levels' final DEF and netlist have the SHA-256
  of the layouts that band-signoff-9 and top-signoff-11 judged.
* **Open**: the top's flops lie -4.0 to +21.3 ps around the partitions'
  mean flop arrival at SS, against the plan's 20 ps for that share of the
  skew (7.6 ps at FF; whole domain 34.2 ps against 100). Release 1.5 tried
  four other clock settings on its layout (`runs/speed_2.rst`); the row
  `flat_top_offset_ps` stands in `signoff/pending`.
* Every power figure is an estimate on the SRAMs' typical-only views.

| target | limit | measured | run |
|---|---|---|---|
| clk_core, partition | 0.800 ns | setup +43.2 ps SS, hold +8.7 ps FF | band-signoff-9, band-release-1.6 |
| clk_core, top | 0.800 ns | setup +25.1 ps SS, hold +9.5 ps FF | top-signoff-11, top-release-1.6 |
| flat timing, both levels | no negative slack | func SS setup +28.97 ps, hold +22.01 ps; FF hold +8.93 ps, setup +202.06 ps; shift SS setup +519.44 ps, FF hold +8.93 ps | `make flat-timing` |
| base grade, flat | no negative slack at 0.853333 ns | func SS setup +82.30 ps, FF hold +8.93 ps | `make flat-timing-base-grade` |
| power, partition | 28.0 mW (goal) | 25.01 mW at 1.25 GHz (23.67 mW in release 1.4 at 1.171875 GHz) | band-signoff-8 |
| power, top | 232 mW (goal) | 206.98 mW (195.63 mW in release 1.4) | top-signoff-11 |
| throughput | 38,000 cycles | 35,025 cycles (bench clock 0.800 ns) | bench `workload`, top-signoff-11 |
| insertion, both levels | 595 ps | 510.7 ps SS, 306.5 ps FF | `make flat-clock` |
| skew, whole domain | 100 ps | 34.2 ps SS, 30.7 ps FF | `make flat-clock` |
| skew split (DR-12) | 40 / 20 / 20 ps | 28.5 / 7.8 / **21.3** ps SS, 18.7 / 12.4 / 7.6 ps FF | `make flat-clock` |
| SRAM clock pins | inside the skew budget | 476.5 to 503.6 ps SS, 275.8 to 297.3 ps FF (flops 478.1 to 510.7, 279.7 to 306.5) | `make flat-clock` |
| SRAM clock gates' enables | no negative slack | setup +270.1 ps SS, hold +98.3 ps FF | `make sram-gate-slack` |
| IR summed | 2% | 0.342% VDD, 0.367% VSS | `make ir-sum` |
| IR split (plan) | 1.5% top, 0.5% partition | top 0.112% / 0.136%, partition 0.230% / 0.230% | `make ir-sum` |
| partition outline | 11,250 um2 | 11,246 um2, utilization 54.8% (54.5% without spares) | band-signoff-8, `make reports` |
| top outline | 118,000 um2 | 116,838 um2 | top-signoff-11 |
| global route overflow | none | 0 gcell edges at both levels; top at seeds 1 to 7: all 0 | flow logs, `make seeds-top` |
| channels | 12 um | 10.37 to 10.80 um | `make reports` |
| hold buffers | 10% of cell area | 5.28% partition, 3.83% top | `make reports` |
| SLVT | 28% of cells | 18.1% partition, 5.4% top | `make reports` |
| spare cells | 1% of placed cells, 40 um reach | 1.09% and 29.5 um partition, 1.39% and 38.8 um top | `make report-spares` |
| spare leakage, SS | none | 2.56 uW a partition, 4.60 uW top, 0.37% of the design's | `make spare-leakage` |
| ECO stage | frozen subset | band and top trials 6 of 6 PASS each, 0 cells changed, on release 1.5's layouts (top-route-10) | eco-trial-band-4, eco-trial-top-4 |
| cells (corrected plan) | 16,700 / 20,100 / 192,000 placed | 16,969 / 20,358 / 198,037 placed | `make reports` |

Unless a row names another run, the figures are of the layouts of release
1.6 (band-route-7 and top-route-11), as the release build of commit
fcae084 made them again. How each figure came about, and what
failed on the way, is in `runs/` (`runs/README.rst`, with one record a
run).

## Build and test

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the model's tests, the own reports' tests, every bench run of both
levels in the simulator with the RTL's assertions on, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the port bench of the
top with its failing cases (`make sim-ports sim-ports-before sim-ports-faults`), the partition's flow through
global placement with its constraint, macro and supply checks, the
equivalence of that placed netlist with the RTL, the floorplan and scan target
check on the legalized partition, the check that run `overrun`'s first
same-cycle trial writes in the publish cycle (`make sim-overrun-check`),
the lock-step tests of the ingress and readout against release 1.4's copies
with their failing cases (`make lockstep lockstep-late lockstep-fault
lockstep-mutants lockstep-survivors lockstep-unmended`), the proof of mutant 11 (`make
mutants`), the ECO stage's own tests, and `signoff run --early` at both
levels. In a fresh clone of commit 5a36fff with an empty HOME, `.ci/run`
took 31 minutes (2026-12-26), over the 20 minutes that CI aims at; the
top's mutants take about 9 of them (512 s).

The whole build, from a clean checkout to both levels' GDS, sign-off and the
own reports (a stage is redone when the content of its inputs changes):

    make signoff

Sign-off's `record` check compares each run's main figures with
`runs/signoff.csv` (within 2%), so this rebuild also checks that the
committed figures come back.

**Release 1.6** is commit fcae084 (`doc/release_notes.rst`). From a fresh
clone of it beside the locked limits, `make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--release` ran 2026-12-25 15:15:24 to 17:06:12 UTC (111
minutes) and ended with exit 0, both levels SIGNOFF PASS with the release
bars, every own check passing (`flat_top_offset_ps` listed in
`signoff/pending`), and `make handoff` writing its manifest of 22 views
(excerpts in `runs/signoff/*_release.txt`, views in `doc/release_views.inc`,
copies of the flat reports in `runs/flat/`).

**Release 1.5** is commit 6d57b8c (`doc/release_notes.rst`). From a fresh
clone of it beside the locked limits, `make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--release` ran 2026-12-25 03:51:59 to 05:17:18 UTC (85
minutes) and ended with exit 0, both levels SIGNOFF PASS with the release
bars, every own check passing (`flat_top_offset_ps` listed in
`signoff/pending`), and `make handoff` writing its manifest of 22 views
(excerpts replaced by release 1.6's, views in `doc/release_views_1_5.inc`).

**Release 1.4** is commit 3ebc3d9 (`doc/release_notes.rst`). From a fresh
clone of it beside the locked limits, `make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--release` ran 2026-12-24 22:45:22 to 2026-12-25 00:04:49 UTC
(79 minutes) and ended with exit 0, both levels SIGNOFF PASS with the
release bars, every own check passing, and `make handoff` writing its
manifest of 22 views (excerpts of its runs were replaced by release 1.5's,
views in `doc/release_views_1_4.inc`). Release 1.4 is rebuilt from its
commit with `make signoff` in a checkout of 3ebc3d9. The locked limits
changed after it (clk_core 0.800 ns and the top's crossing bound 0.800 ns),
so sign-off's `lock` check no longer accepts that checkout beside the
present lock, and its timing would be judged at 0.853333 ns only with the
limits it was released with (not run here).

**Release 1.3** is commit 109d95a (`doc/release_notes.rst`). From a fresh
clone of it beside the locked limits, `make signoff SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--release` ran 2026-12-24 15:38:57 to 17:16:13 UTC (97 minutes,
beside a `--record` run of the top) and ended with exit 0: `SIGNOFF PASS
lpm_band: 31 passed` and `SIGNOFF PASS lpm_top: 33 passed` with the release
bars, `lock`, `rebuilt`, `record` and `frozen` included, every own check
passing, and `make handoff` writing its manifest of 22 views (excerpts in
`runs/signoff/*_release.txt` before release 1.4, views in
`doc/release_views_1_3.inc`). The rebuilt base passed its checksum check, and the released top's DEF and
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
global routes at placement seeds 1 to 7), `make through-slack`
(slack through named pins) and `make sram-gate-slack` (the SRAM clock
gates' enables at SS and FF). `make flat-timing`,
`make flat-timing-base-grade` and `make sram-gate-slack` each fail on
negative slack through the pending gate.

Metal-only changes after the freeze: `make eco-band ECO=NAME` or `make
eco-top ECO=NAME` applies `eco/NAME/change.tcl` to the level's signed-off
database and writes the variant to `build/LEVEL/eco/NAME/`; `make
eco-signoff-band ECO=NAME` or `make eco-signoff-top ECO=NAME` judges it with
the frozen sign-off subset (`doc/integration.rst`, section Metal-only
changes). The trials are in `runs/eco_trials.rst`, the first one, on
scratch copies, in `runs/eco_trial_1.rst` (`eco/README.rst`). The trials
are not part of the release, and neither the build nor CI runs them.
`eco/band_nand2_clone` applies to the present partition, whose layout is
release 1.5's. `eco/top_inv_clone` names cells of release 1.5's top
(top-route-10) and runs at commit 7ef8963; the present top has other
names.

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

* The top's flops lie up to 21.3 ps after the partitions' mean flop arrival
  at SS, over the plan's 20 ps (`signoff/pending`, `runs/port_faults.rst`).
  The top's tree is balanced on the partition's timing view, which puts the
  partition's mean flop about 11 ps later than the flat layout does.
* The partition pins sit at 304.6 to 312.5 ps from our clock pin, above the
  plan's 290 ps, so that the port registers keep the DSP's input budget;
  the specification's clocking table gives 330 ps (section Clocking).
* The `ig_data` inputs carry hold buffers from the hold repair after the
  tree, on estimates; after routing they are made weaker only while the
  ports keep 15 ps of hold at FF, so these inputs' setup (+25.1 ps at SS in
  sign-off) is the top's tightest (`runs/port_faults.rst`).
* Every power figure rests on the kit's typical-only SRAM views
  (`runs/power_1.rst`).
* SLVT rose in the partition from 4.7% to 18.1% (band-route-7), on the
  lanes' final adders; the cap is 28%.
* The top's mutant survivors in top-signoff-11 are 5, 11, 18, 93, 97, 99
  and 108. Mutant 5 is killed by the ingress's lock-step test (`make
  lockstep-mutants`), mutant 108 is argued to change no output, and mutant
  11 is proved to change no output (`make mutants`, `runs/mutant_11.rst`);
  the others are argued in `doc/verification.rst`.
* The spare cells are LVT only, so a clone of an SLVT gate is slower.
* The project's flat timing reads the flow's extraction, which holds about
  10% more capacitance than sign-off's own (`runs/flat_correlation.rst`).
* DRC runs on the windows that sign-off draws, not on the whole die.
  `doc/integration.rst` lists the other weaknesses.
