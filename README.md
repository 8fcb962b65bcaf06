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

**Release 1.4** (power recovery) is a new base layout of both levels. Each
partition's six SRAM clock pins (capture SRAM `clk`, partner buffer `clk`,
each bank's `wclk` and `rclk`) are clocked through their own clock gate,
enabled by that port's access, with `scan_en` as test enable. The SRAM
views charge a fixed energy for every clock edge, which took 18.9 mW of the
partition's 40.6 mW (`runs/power_1.rst`). Release 1.3's function
(`STATUS.result_overrun`, `ID` 0x4C504D02) is now in `rtl/`. Nothing
changed at the ports, in the cycle timing, the two fixed latencies or the
throughput.

* **`lpm_band`: SIGNOFF PASS** (band-signoff-7, `--record`, layout
  band-route-6): 23.67 mW against the goal of 28.0 mW (40.63 mW in release
  1.3), setup +35.4 ps SS, hold +9.1 ps FF, IR 0.236% VDD / 0.224% VSS,
  die 11,246 um2, utilization 54.2% (53.8% without the spares), mutants
  30/30 and 20/20.
* **`lpm_top`: SIGNOFF PASS** (top-signoff-8, `--record`, layout
  top-route-9): 195.63 mW against the goal of 232 mW (331.37 mW in release
  1.3), setup +12.2 ps SS (`ig_valid` to `u_ingress.idle_count_q[1]`), hold
  +10.6 ps FF, IR of the top alone 0.654% / 0.628%, die 116,838 um2,
  mutants 28/30 and 17/20, coverage 98.95% lines.
* **Release 1.4** is commit 3ebc3d9: from a fresh clone, `make signoff
  SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release` ran 2026-12-24 22:45:22 to
  2026-12-25 00:04:49 UTC (79 minutes) and ended with exit 0: `SIGNOFF PASS
  lpm_band: 31 passed` and `SIGNOFF PASS lpm_top: 32 passed` with the
  release bars (`lock`, `rebuilt`, `record` and the power goals included),
  every own check passing and 22 hand-off views (`doc/release_notes.rst`).
  Both levels' final DEF and netlist have the checksums of the builds that
  band-signoff-7 and top-signoff-8 judged.
* **SRAM clock gates**: the flow's SRAM clock step hangs each gate one to
  three levels above the nearest leaf driver, with a buffer at the pin,
  balanced to the flops' mean at SS (`runs/band_route_6.rst`). The SRAM
  pins lie inside the flops' arrival range at SS and FF (`make
  flat-clock`). The gates' enables keep at least +340.0 ps of setup at SS
  and +86.4 ps of hold at FF (`make sram-gate-slack`, the flow's
  extraction; sign-off's setup and hold items take the worst over every
  check, these among them, and have no item of their own for clock gates).
* **Hold repair at FF** in the top's flow now uses FF's own port budget D
  on the DSP outputs (`runs/top_hold_corner.rst`).
* **Global route** ends with no overflow at both levels at the flow's
  seed; the top's seeds 1 to 7 end with 0, 0, 0, 0, 0, 1, 0 edges over
  (`runs/top_route_8.rst`).
* **ECO stage** on the new base: the partition's trial `band_nand2_clone`
  passes the frozen subset, 0 cells changed, 5 nets rerouted, and the
  top's `top_inv_clone` likewise, 0 cells changed, 4 nets rerouted, the
  moved load keeping +275.5 ps of setup (eco-trial-band-3 and
  eco-trial-top-3, `runs/eco_trials.rst`).
* The pending list is empty. Every power figure is an estimate on the
  SRAMs' typical-only views.

| target | limit | measured | run |
|---|---|---|---|
| power, partition | 28.0 mW (goal) | 23.67 mW (40.63 mW in release 1.3) | band-signoff-7 |
| power, top | 232 mW (goal) | 195.63 mW (331.37 mW in release 1.3) | top-signoff-8 |
| clk_core, partition | 0.853333 ns | setup +35.4 ps SS, hold +9.1 ps FF | band-signoff-7 |
| clk_core, top | 0.853333 ns | setup +12.2 ps SS, hold +10.6 ps FF | top-signoff-8 |
| flat timing, both levels | no negative slack | func SS setup +13.7 ps, hold +30.5 ps; FF hold +9.2 ps, setup +206.1 ps; shift SS setup +611.0 ps | `make flat-timing` |
| throughput | 38,000 cycles | 35,024 cycles | bench `workload` |
| insertion, both levels | 595 ps | 494.6 ps SS, 294.2 ps FF | `make flat-clock` |
| skew, whole domain | 100 ps | 27.0 ps SS, 20.3 ps FF | `make flat-clock` |
| skew split (DR-12) | 40 / 20 / 20 ps | 17.5 / 6.0 / 11.6 ps SS, 13.8 / 8.7 / 10.8 ps FF | `make flat-clock` |
| SRAM clock pins | inside the skew budget | 474.3 to 492.3 ps SS, 274.9 to 287.9 ps FF (flops 467.6 to 494.6, 273.9 to 294.2) | `make flat-clock` |
| IR summed | 2% | 0.342% VDD, 0.353% VSS | `make ir-sum` |
| IR split (plan) | 1.5% top, 0.5% partition | top 0.106% / 0.129%, partition 0.236% / 0.224% | `make ir-sum` |
| partition outline | 11,250 um2 | 11,246 um2, utilization 54.2% (53.8% without spares) | band-signoff-7, `make reports` |
| top outline | 118,000 um2 | 116,838 um2 | top-signoff-8 |
| global route overflow | none | 0 gcell edges at both levels; top at seeds 1 to 7: 0, 0, 0, 0, 0, 1, 0 | flow logs, `make seeds-top` |
| spare cells | 1% of placed cells, 40 um reach | 1.12% and 30.0 um partition, 1.39% and 38.3 um top | `make report-spares` |
| spare leakage, SS | none | 2.56 uW a partition, 4.60 uW top, 0.43% of the design's | `make spare-leakage` |
| channels | 12 um | 10.37 to 10.80 um | `make reports` |
| hold buffers | 10% of cell area | 4.69% partition, 3.81% top | `make reports` |
| SLVT | 28% of cells | 4.7% partition, 5.9% top | `make reports` |
| cells (corrected plan) | 16,700 / 20,100 / 192,000 placed | 16,767 / 20,111 / 193,987 placed | `make reports` |

Flat timing counts 294 unclocked registers: the unused spare flops (30 a
partition, 54 at the top), whose clocks are tied low. Unless a row names
another run, the figures are of the layouts of release
1.4 (band-route-6 and top-route-9, commit 3122351). How each figure came
about, and what failed on the way, is in `runs/` (`runs/README.rst`, with
one record a run).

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

**Release 1.4** is commit 3ebc3d9 (`doc/release_notes.rst`). From a fresh
clone of it beside the locked limits, `make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--release` ran 2026-12-24 22:45:22 to 2026-12-25 00:04:49 UTC
(79 minutes) and ended with exit 0, both levels SIGNOFF PASS with the
release bars, every own check passing, and `make handoff` writing its
manifest of 22 views (excerpts in `runs/signoff/*_release.txt`, views in
`doc/release_views.inc`).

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
gates' enables at SS and FF).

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

* Every power figure rests on the kit's typical-only SRAM views, which
  charge a fixed energy an edge at the clock pins and book it with the
  fixed 10 mW allowance as macro power. The recovery is therefore an
  estimate of the same kind as the figure before it (`runs/power_1.rst`).
* The top's setup at SS fell from +24.1 ps (top-signoff-7, top-route-8) to
  +12.2 ps (top-signoff-8) when the port registers were held before the
  first placement, so that the scan chains are stitched where they stand.
  The worst path is an ingress input (`ig_valid`); the placement moved
  with the scan nets and no direct link was traced. The same change added
  368 hold buffers on the shorter scan links (`runs/top_route_8.rst`).
* The top's global route ends one M4 edge over at placement seed 6; seeds
  other than the flow's were judged at global route only.
* The partition's flops spread 17.5 ps at SS (12.6 ps in release 1.3). The
  SRAM clock step scores each try against one other load of the tap net
  only, and the latest flops (`u_ro_port.data_q`, behind their own gate)
  were not traced further (`runs/band_route_6.rst`).
* The flow's own final report of the top times each corner in a session
  of its own. On `ig_ready` it reads less hold at FF than sign-off does: its
  timer counts the output's -D from its reference register's late clock
  arrival, OpenSTA from the early one (`runs/flow_reports.rst`).
* The spare cells are LVT only, so a clone of an SLVT gate is slower
  (`runs/eco_trials.rst`).
* The project's flat timing reads the flow's extraction, which holds about
  10% more capacitance than sign-off's own (`runs/flat_correlation.rst`).
* The bench's same-cycle trials of `STATUS.result_overrun` start at an
  offset measured on release 1.3's RTL (36,380 core cycles). `make
  sim-overrun-check` shows, outside the locked bench, that on the present
  RTL the first trial still writes in the publish cycle; a W1C of bit 4 is
  tried in the publish cycle only.
* The top's mutant survivors in top-signoff-8 are 11, 18, 93, 97 and 99.
  Mutant 11 (the value of `u_regs.band_error_q`'s reset branch stuck at 0)
  was proved to change no output in top-signoff-6; this run did not prove
  it. The other four have no killing test; no
  stimulus that the specification allows reaches them in a bench run
  (`doc/verification.rst`).
* DRC runs on the windows that sign-off draws, not on the whole die.
  `doc/integration.rst` lists the other weaknesses.
