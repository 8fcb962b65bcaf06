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

**Release 1.5** (speed grade) is a new base layout of both levels at
clk_core 0.800 ns, cycle for cycle as release 1.4: the same ports, register
map (`ID` 0x4C504D02), fixed latencies, publish cycle and throughput. The
locked limits set the period to 0.800 ns at both levels and the top's
crossing bounds to 0.800 ns; every one-period figure of the project now
comes from design.json or from one `core_period` in each SDC. Release 1.4's
layouts at 0.800 ns missed by 8.0 ps in the partition's lanes and by
41.1 ps at the top's ingress pins and readout (`runs/speed_1.rst`). Two
units were reworked, each compared cycle by cycle with release 1.4's copy
(`make lockstep`): the ingress, whose idle counter and beat index now run a
cycle behind E0 while the one-bit frame decisions keep the pins as late
selects, and the readout, whose phase generator works a cycle ahead and
whose folds, MAC and grid ring are re-balanced between their registers.
The partition's RTL is unchanged; its layout at 0.800 ns closes by repair.
The top's trunk delays every sink alike so that our port registers sit near
490 ps and the DSP-side widening D stays near the plan's 117 ps
(`runs/speed_2.rst`).

* **`lpm_band`: SIGNOFF PASS** (band-signoff-8, `--record`, layout
  band-route-7): setup +43.2 ps SS, hold +8.7 ps FF, 25.01 mW against the
  goal of 28.0 mW, IR 0.230% on both rails, die 11,246 um2.
* **`lpm_top`: SIGNOFF PASS** (top-release-1.5, `--release`, layout
  top-route-10): setup +24.9 ps SS, hold +9.5 ps FF, 206.86 mW against the
  goal of 232 mW, IR 0.651% / 0.691%, mutants 28/30 and 16/20, coverage
  99.0% lines, faults 7 of 7; top-signoff-10 (`--record`, the same
  layout, after the release) passed too, 31 checks, with the same figures.
  top-signoff-9 (`--record`, the same layout) had passed 30 checks and
  failed `faults`, because the flat clock report then failed without a
  fault on the top's flop offset (below); that miss is now listed and the
  report reads through the pending gate.
* **Release 1.5** is commit 6d57b8c: from a fresh clone beside the locked
  limits, `make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release` ran
  2026-12-25 03:51:59 to 05:17:18 UTC (85 minutes) and ended with exit 0:
  `SIGNOFF PASS lpm_band: 31 passed` and `SIGNOFF PASS lpm_top: 32 passed`
  with the release bars (`lock`, `rebuilt`, `record`, `faults` and every
  goal included), every own check passing with one own miss listed, and
  22 hand-off views. Both levels' final DEF and netlist have the SHA-256
  of the layouts that band-signoff-8 and top-signoff-9 judged.
* **Open**: the top's flops lie 0.6 to 29.2 ps after the partitions' mean
  flop arrival at SS, against the plan's 20 ps for that share of the skew
  (16.9 ps at FF; whole domain 39.1 ps against 100). Four other clock
  settings were tried and left 22.1 to 32.6 ps with less setup and hold
  (`runs/speed_2.rst`); the row `flat_top_offset_ps` stands in
  `signoff/pending`.
* Every power figure is an estimate on the SRAMs' typical-only views.

| target | limit | measured | run |
|---|---|---|---|
| clk_core, partition | 0.800 ns | setup +43.2 ps SS, hold +8.7 ps FF | band-signoff-8, band-release-1.5 |
| clk_core, top | 0.800 ns | setup +24.9 ps SS, hold +9.5 ps FF | top-signoff-9, top-release-1.5 |
| flat timing, both levels | no negative slack | func SS setup +35.05 ps, hold +28.03 ps; FF hold +8.93 ps, setup +183.90 ps; shift SS setup +513.34 ps, FF hold +8.93 ps | `make flat-timing` |
| base grade, flat | no negative slack at 0.853333 ns | func SS setup +78.41 ps, FF hold +8.93 ps | `make flat-timing-base-grade` |
| power, partition | 28.0 mW (goal) | 25.01 mW at 1.25 GHz (23.67 mW in release 1.4 at 1.171875 GHz) | band-signoff-8 |
| power, top | 232 mW (goal) | 206.86 mW (195.63 mW in release 1.4) | top-signoff-9 |
| throughput | 38,000 cycles | 35,025 cycles (bench clock 0.800 ns) | bench `workload`, top-signoff-9 |
| insertion, both levels | 595 ps | 509.9 ps SS, 296.6 ps FF | `make flat-clock` |
| skew, whole domain | 100 ps | 39.1 ps SS, 26.8 ps FF | `make flat-clock` |
| skew split (DR-12) | 40 / 20 / 20 ps | 28.3 / 1.7 / **29.2** ps SS, 18.7 / 2.0 / 16.9 ps FF | `make flat-clock` |
| SRAM clock pins | inside the skew budget | 470.7 to 493.2 ps SS, 269.7 to 281.4 ps FF (flops 472.3 to 509.9, 273.6 to 296.6) | `make flat-clock` |
| SRAM clock gates' enables | no negative slack | setup +270.1 ps SS, hold +98.3 ps FF | `make sram-gate-slack` |
| IR summed | 2% | 0.342% VDD, 0.367% VSS | `make ir-sum` |
| IR split (plan) | 1.5% top, 0.5% partition | top 0.112% / 0.136%, partition 0.230% / 0.230% | `make ir-sum` |
| partition outline | 11,250 um2 | 11,246 um2, utilization 54.8% (54.5% without spares) | band-signoff-8, `make reports` |
| top outline | 118,000 um2 | 116,838 um2 | top-signoff-9 |
| global route overflow | none | 0 gcell edges at both levels; top at seeds 1 to 7: all 0 | flow logs, `make seeds-top` |
| channels | 12 um | 10.37 to 10.80 um | `make reports` |
| hold buffers | 10% of cell area | 5.28% partition, 4.16% top | `make reports` |
| SLVT | 28% of cells | 18.1% partition, 6.6% top | `make reports` |
| spare cells | 1% of placed cells, 40 um reach | 1.09% and 29.5 um partition, 1.38% and 38.6 um top | `make report-spares` |
| spare leakage, SS | none | 2.56 uW a partition, 4.60 uW top, 0.36% of the design's | `make spare-leakage` |
| ECO stage | frozen subset | band and top trials 6 of 6 PASS each, 0 cells changed | eco-trial-band-4, eco-trial-top-4 |
| cells (corrected plan) | 16,700 / 20,100 / 192,000 placed | 16,969 / 20,299 / 198,184 placed | `make reports` |

Unless a row names another run, the figures are of the layouts of release
1.5 (band-route-7 and top-route-10), as the release build of commit
6d57b8c made them again. How each figure came about, and what
failed on the way, is in `runs/` (`runs/README.rst`, with one record a
run).

## Build and test

The test command, which CI runs (`.ci/run` installs what it needs first):

    make ci

It runs the model's tests, the own reports' tests, every bench run of both
levels in the simulator with the RTL's assertions on, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the port bench of the
top with its failing case (`make sim-ports sim-ports-before`), the partition's flow through
global placement with its constraint, macro and supply checks, the
equivalence of that placed netlist with the RTL, the floorplan and scan target
check on the legalized partition, the check that run `overrun`'s first
same-cycle trial writes in the publish cycle (`make sim-overrun-check`),
the lock-step tests of the ingress and readout against release 1.4's copies
with their failing cases (`make lockstep lockstep-late lockstep-fault
lockstep-mutants lockstep-survivors lockstep-unmended`), the proof of mutant 11 (`make
mutants`), the ECO stage's own tests, and `signoff run --early` at both
levels.

The whole build, from a clean checkout to both levels' GDS, sign-off and the
own reports (a stage is redone when the content of its inputs changes):

    make signoff

Sign-off's `record` check compares each run's main figures with
`runs/signoff.csv` (within 2%), so this rebuild also checks that the
committed figures come back.

**Release 1.5** is commit 6d57b8c (`doc/release_notes.rst`). From a fresh
clone of it beside the locked limits, `make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--release` ran 2026-12-25 03:51:59 to 05:17:18 UTC (85
minutes) and ended with exit 0, both levels SIGNOFF PASS with the release
bars, every own check passing (`flat_top_offset_ps` listed in
`signoff/pending`), and `make handoff` writing its manifest of 22 views
(excerpts in `runs/signoff/*_release.txt`, views in `doc/release_views.inc`,
copies of the flat reports in `runs/flat/`).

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

* The top's flops lie up to 29.2 ps after the partitions' mean flop arrival
  at SS, over the plan's 20 ps (`signoff/pending`, `runs/speed_2.rst`).
  The top's tree is balanced on the partition's timing view, which puts the
  partition's mean flop about 16 ps later than the flat layout does.
* The partition pins sit near 298 ps from our clock pin, above the plan's
  290 ps, so that the port registers keep the DSP's input budget; the
  specification's clocking table gives 330 ps (section Clocking).
* Every power figure rests on the kit's typical-only SRAM views
  (`runs/power_1.rst`).
* SLVT rose in the partition from 4.7% to 18.1% (band-route-7), on the
  lanes' final adders; the cap is 28%.
* The top's mutant survivors in top-signoff-9 are 5, 18, 93, 97, 99 and
  108. Mutant 5 is killed by the ingress's lock-step test (`make
  lockstep-mutants`), mutant 108 is argued to change no output, and mutant
  11 (release 1.4's survivor) is proved to change no output (`make
  mutants`, `runs/mutant_11.rst`); the others are argued in
  `doc/verification.rst`.
* The spare cells are LVT only, so a clone of an SLVT gate is slower.
* The project's flat timing reads the flow's extraction, which holds about
  10% more capacitance than sign-off's own (`runs/flat_correlation.rst`).
* DRC runs on the windows that sign-off draws, not on the whole die.
  `doc/integration.rst` lists the other weaknesses.
