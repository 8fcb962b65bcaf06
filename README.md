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

Both levels are signed off on commit b4cefee, whose top was placed again so
that its global routes end with no overflow. Figures below are from the
layouts of that commit, runs band-signoff-5 and top-signoff-4 (`make signoff
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`, 2026-12-23) and the own checks of the
same run. The pictures in `doc/images/` are of the same layouts. Release 1.1
is commit 3f4808c, with these layouts (below).

* **RTL freeze** at commit 0553779; RTL unchanged since.
* **`lpm_band`: SIGNOFF PASS** (30 checks, goals included): die 11,246 um2
  against the goal of 11,250 um2, utilization 54.1%, setup +46.2 ps SS,
  hold +9.3 ps FF, IR 0.322% VDD / 0.428% VSS, 41.0 mW, mutants 30/30 and
  20/20, global routing with no overflow.
* **`lpm_top`: SIGNOFF PASS** (31 checks, goals included): die 116,838 um2
  against 118,000 um2, func setup +25.9 ps at SS on `ig_sof` into
  `u_ingress.beat_q[0]` (a flop endpoint, on a path from a port), hold
  +10.0 ps FF, IR of the top alone 0.70% / 0.53%, mutants 28/30 and 17/20,
  coverage 98.95% / 98.12%, 334.4 mW, faults 7 of 7 caught, global routing
  with no overflow (was 7 gcell edges a track over, `runs/top_route_5.rst`).
* **Own checks** pass (reports, scan flush and capture at both levels, reset
  check, flat timing, flat clock, summed IR). The pending list is empty.

| target | limit | measured | run |
|---|---|---|---|
| clk_core, partition | 0.853333 ns | setup +46.2 ps SS, hold +9.3 ps FF | band-signoff-5 |
| clk_core, top | 0.853333 ns | setup +25.9 ps SS (input path into a flop), hold +10.0 ps FF | top-signoff-4 |
| flat timing, both levels | no negative slack | func SS setup +21.2 ps, hold +25.9 ps; FF hold +8.1 ps, setup +215.1 ps; shift SS setup +567.8 ps | `make flat-timing` |
| throughput | 38,000 cycles | 35,024 cycles | bench `workload` |
| insertion, both levels | 595 ps | 482.8 ps SS, 290.1 ps FF | `make flat-clock` |
| skew, whole domain | 100 ps | 28.4 ps SS, 27.2 ps FF | `make flat-clock` |
| skew split (DR-12) | 40 / 20 / 20 ps | 11.7 / 7.2 / 16.6 ps SS, 9.8 / 7.8 / 17.3 ps FF | `make flat-clock` |
| IR summed | 2% | 0.505% VDD, 0.651% VSS | `make ir-sum` |
| IR split (plan) | 1.5% top, 0.5% partition | top 0.183% / 0.223%, partition 0.322% / 0.428% | `make ir-sum` |
| partition outline | 11,250 um2 | 11,246 um2, utilization 54.1% | band-signoff-5, `make reports` |
| top outline | 118,000 um2 | 116,838 um2 | top-signoff-4 |
| global route overflow | none | 0 gcell edges at both levels | flow logs of commit b4cefee |
| channels | 12 um | 10.37 to 10.80 um | `make reports` |
| hold buffers | 10% of cell area | 5.50% partition, 3.39% top | `make reports` |
| SLVT | 28% of cells | 16.8% partition, 6.7% top | `make reports` |
| cells (corrected plan) | 16,700 / 20,100 / 192,000 placed | 16,685 / 20,091 / 193,459 placed | `make reports` |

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
check on the legalized partition, and `signoff run --early` at both levels.

The whole build, from a clean checkout to both levels' GDS, sign-off and the
own reports (a stage is redone when the content of its inputs changes):

    make signoff

Sign-off's `record` check compares each run's main figures with
`runs/signoff.csv` (within 2%), so this rebuild also checks that the
committed figures come back.

**Release 1.1** is commit 3f4808c (tag `release-1.1`,
`doc/release_notes.rst`), with the layouts of commit b4cefee. From a fresh
clone of it, `make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release` took 56
minutes (2026-12-24, 01:49 to 02:46 UTC) and ended with exit 0: `SIGNOFF
PASS lpm_band: 31 passed` and `SIGNOFF PASS lpm_top: 32 passed` with the
release bars, `lock` and `record` included, every own check passing, and
`make handoff` writing its manifest of 22 views (excerpts in
`runs/signoff/*_release.txt`). The flat clock and summed drop reports equal
the copies in `runs/flat/`, and the flat timing report differs only in its
run times. Of the 22 views, 20 have the checksums of the top-signoff-4
build; the two GDS files differ only in their date stamps.

Release 1.0 (commit eba5474) had the top's earlier placement (top-signoff-3:
func setup +6.9 ps at SS, 7 gcell edges over at global route). Release 1.1
replaces it.

Other targets: `make vectors` (bench vectors from the model), `make sim-long`
(full scale at `AVG_LOG2 = 8`, 256 snapshots, about six minutes),
`make back-end-band`, `make place-top`, `make reports`.

Metal-only changes after the freeze: `make eco-band ECO=NAME` or `make
eco-top ECO=NAME` applies `eco/NAME/change.tcl` to the level's signed-off
database and writes the variant to `build/LEVEL/eco/NAME/`; `make
eco-signoff-band ECO=NAME` or `make eco-signoff-top ECO=NAME` judges it with
the frozen sign-off subset (`doc/integration.rst`, section Metal-only
changes; trial in `runs/eco_trial_1.rst`).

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

* The top's global routes end with no overflow at the flow's placement
  seed, but not at every seed: over seeds 1 to 7 the kept placement ended
  with 0, 14, 0, 0, 1, 1 and 0 gcell edges a track over the derated
  capacity (`runs/top_route_5.rst`). The other seeds were judged at
  global route only; the kept layout's detailed routing is clean.
* The flow's own final report of the top now times each corner in a
  session of its own, with that corner's widening D, and reads +10.0 ps of
  hold at FF, as sign-off does (`runs/flow_reports.rst`; it read -6.8 ps
  with both corners in one session). On `ig_ready` it reads +48.5 ps at FF
  where sign-off reads +73.3 ps: the flow's timer counts the output's -D
  from its reference register's late clock arrival, OpenSTA from the early
  one (+70.2 ps in an OpenSTA session on the same files).
* The top's five remaining mutant survivors (11, 18, 93, 97, 99) have no
  killing test. No stimulus that the specification allows reaches them in a
  bench run; `doc/verification.rst` gives the argument for each.
* Figures that rest on the SRAMs' typical-only views, derated by 10%, are
  estimates. DRC runs on the windows that sign-off draws, not on the whole
  die. `doc/integration.rst` lists the other weaknesses.
