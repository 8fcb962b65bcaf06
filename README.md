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

Figures below are from the layouts of commit a8b1d89 (54% outline), runs
band-signoff-3 and top-signoff-2 (`signoff run ... -j 10 --record`) and the
own checks run on the same layouts. The routed picture of the top above is
still the first outline's; the placed pictures in `doc/images/` are new.

* **RTL freeze** at commit 0553779; RTL unchanged since.
* **`lpm_band`: SIGNOFF PASS** (30 checks, goals included): die 11,246 um2
  against the goal of 11,250 um2, utilization 54.1%, setup +20.2 ps SS,
  hold +9.0 ps FF, IR 0.51% VDD / 0.48% VSS, 40.6 mW.
* **`lpm_top`: SIGNOFF PASS** (31 checks, goals included): die 116,838 um2
  against 118,000 um2, func setup +13.2 ps at SS on `ig_data[220]` into
  `u_ingress.e0_data_q[220]` (a port endpoint; the lockup latches no longer
  borrow, since each top chain now ends on a register beside its partition's
  `scan_in`), hold +10.4 ps, IR 0.72% / 0.56%, mutants 28/30 and 17/20,
  coverage 98.95% / 98.1%, 331 mW. Faults: 7 of 7 caught (run of
  `--only faults` after commit c8e1305).
* **Own checks** pass (reports, scan flush and capture at both levels, reset
  check, flat timing, flat clock, summed IR through the pending gate).

| target | limit | measured | run |
|---|---|---|---|
| clk_core, partition | 0.853333 ns | setup +20.2 ps SS, hold +9.0 ps FF | band-signoff-3 |
| clk_core, top | 0.853333 ns | setup +13.2 ps SS (port endpoint), hold +10.4 ps | top-signoff-2 |
| flat timing, both levels | no negative slack | func SS setup +5.0 ps, hold +29.5 ps; FF hold +9.7 ps, setup +193.1 ps; shift SS setup +594.6 ps | `make flat-timing` |
| throughput | 38,000 cycles | 35,024 cycles | bench `workload` |
| insertion, both levels | 595 ps | 505.1 ps SS, 294.1 ps FF | `make flat-clock` |
| skew, whole domain | 100 ps | 35.3 ps SS, 25.0 ps FF | `make flat-clock` |
| skew split (DR-12) | 40 / 20 / 20 ps | 19.2 / 9.1 / 18.7 ps SS | `make flat-clock` |
| IR summed | 2% | 0.667% VDD, 0.676% VSS | `make ir-sum` |
| IR split (plan) | 1.5% top, 0.5% partition | top 0.159% / 0.197%; partition 0.508% VDD (open), 0.479% VSS | `make ir-sum` |
| partition outline | 11,250 um2 | 11,246 um2, utilization 54.1% | band-signoff-3, `make reports` |
| top outline | 118,000 um2 | 116,838 um2 | top-signoff-2 |
| channels | 12 um | 10.37 to 10.80 um | `make reports` |
| hold buffers | 10% of cell area | 5.79% partition, 3.58% top | `make reports` |
| SLVT | 28% of cells | 4.5% partition, 5.3% top | `make reports` |
| cells (corrected plan) | 16,700 / 20,100 / 192,000 placed | 16,685 / 20,144 / 193,625 placed | `make reports` |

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
committed figures come back. From a fresh clone of commit 6a1e466, `make
signoff SIGNOFF_JOBS=10` took 54 minutes and ended with exit 0: both levels
SIGNOFF PASS with `record` passing, every own check passing, and the flat
clock and summed drop reports equal to the copies of the runs quoted here
in `runs/flat/`.

Other targets: `make vectors` (bench vectors from the model), `make sim-long`
(full scale at `AVG_LOG2 = 8`, 256 snapshots, about six minutes),
`make back-end-band`, `make place-top`, `make reports`.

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

* Global routing of the top ends 1 track over the derated capacity on 2
  gcell edges (M4; every edge has free real tracks, detailed routing is
  clean). Straps on M3 with one-cut stacks, and routability aimed at 0.8,
  took it from 3 to 28 edges down to 2, but it is not zero. The partition
  ends with none.
* The partition's own IR drop is 0.508% of VDD against the plan's 0.5%
  share (pending row); the summed drop meets 2% with a wide margin.
* Release 1.0 is not made: `signoff run --release`, the fresh-clone
  `make signoff` and `make handoff` were not run on this commit.
* `doc/verification.rst` and `doc/integration.rst` still quote figures of
  the first outline in places; the scan capture and mutant sections there
  describe the previous checks.
* The top's remaining mutant survivors (11, 18, 93, 97, 99) have no killing
  test; no allowed stimulus reaches them in a bench run.
