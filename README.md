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

* **RTL freeze** is declared at commit 0553779 ("Arm the RTL's assertions at
  the first reset"), the last change to `rtl/`. From there on an RTL change
  needs a reason from a report, a review or a failing test, named in its
  commit.
* **`lpm_band` is signed off**: `signoff run signoff/lpm_band.toml` gives
  SIGNOFF PASS (27 checks) on the tree of commit 017530b, layout from
  `make back-end-band` (excerpt `runs/signoff/lpm_band.txt`, figures in
  `runs/signoff.csv`).
* **`lpm_top` is signed off**: `signoff run signoff/lpm_top.toml` gives
  SIGNOFF PASS (30 checks) on the same tree, with the partition's run as its
  `levels` input (excerpt `runs/signoff/lpm_top.txt`). Both levels' DRC
  decks ran on windows drawn by sign-off: 245 of the top's 1,225 and 36 of
  the partition's 132, with no violation; other seeds draw other windows.
* The project's own checks pass on the same layouts: flat timing and flat
  clock of both levels, summed IR drop, scan flush of every chain at both
  levels, scan capture at the top, the four-state reset check, and the area
  reports (`make own-checks`). Open items stand in `signoff/pending`: only
  the cell counts against the plan's estimates.

Figures of the routed levels, each from the run named (tree of commit
017530b unless the run says otherwise; SS is the slow corner with 5% OCV,
FF the fast):

| target | limit | measured | run |
|---|---|---|---|
| clk_core, partition | 0.853333 ns at SS and FF | setup +33.8 ps SS, hold +8.7 ps FF | partition sign-off |
| clk_core, top alone | 0.853333 ns at SS and FF | setup 0.0 ps SS (a lockup latch that borrows), +160.9 ps FF; hold +29.1 ps SS, +9.4 ps FF; shift setup +671.3 ps SS | top sign-off |
| flat timing, both levels, func and shift | no negative slack | func: SS setup 0.0 ps (a lockup latch's borrow), hold +29.4 ps; FF setup +159.5 ps, hold +8.9 ps. Shift: SS setup +667.6 ps, FF hold +8.9 ps. Worst cross-level setup +32.6 ps, hold +48.8 ps (FF) | `make flat-timing` |
| throughput | at most 38,000 cycles a snapshot | 35,024 cycles | bench run `workload` |
| clock insertion, both levels | at most 595 ps | 509.9 ps at SS, 300.2 ps at FF (nominal) | `make flat-clock` |
| skew over the whole domain | at most 100 ps | 33.7 ps at SS, 24.0 ps at FF | `make flat-clock` |
| skew split (design review DR-12) | 40 ps in a partition, 20 ps among partition pins, 20 ps top flops to partition flops | 12.1 ps, 5.3 ps, 17.5 ps (SS) | `make flat-clock` |
| static IR drop, partition | 2% (plan: 0.5%) | 0.40% VDD, 0.48% VSS | partition sign-off |
| static IR drop, top | 2% (plan: 1.5%) | 0.39% VDD, 0.42% VSS (72 bumps a rail) | top sign-off |
| static IR drop, both levels summed | 2% | 0.65% VDD, 0.75% VSS (top's share at the partitions 0.25% and 0.27%) | `make ir-sum` on both sign-off runs |
| partition utilization | 54% | 52.3% | `make reports` |
| channels between partitions | at most 12 um | 10.37 to 10.80 um | `make reports` |
| hold buffers | under 10% of cell area | 5.41% partition, 4.46% top | `make reports` |
| SLVT share | at most 28% of cells | 4.6% partition, 4.1% top | `make reports` |
| coverage | at least 90% of lines and branches | partition 99.1% / 98.6%, top 98.95% / 98.1% | each level's sign-off |
| mutants | at least 85% all, 70% control | partition 100% / 100%, top 90% / 85% | each level's sign-off |
| cells | about 25,000 a partition, 16,000 top, 216,000 in all | 16,681 / 20,135 / 153,556 after synthesis (sign-off `size` and `levels`); placed 20,381 a partition and 29,210 at the top, 192,258 in all | each level's sign-off |

Flat timing against the levels' own sign-off (same layouts): at FF the
worst hold is +8.9 ps flat, inside a partition (`u_own_stream` taps),
against +8.7 ps in the partition's run and +9.4 ps in the top's, which times
the partitions by their views; at SS setup is 0.0 ps flat and in the top's
run (the same lockup latch) and +33.8 ps in the partition's. No path fails
in any mode or corner flat (TNS 0), and the worst cross-level paths have
+32.6 ps of setup at SS and +48.8 ps of hold at FF (`runs/flat/flat_timing.txt`).

The planned sizes were estimates. The partition is 33% under 25,000 cells
after synthesis, because its carry-save trees map onto full-adder cells; the
top is 26% over 16,000, mostly the readout's 64-bit grid ring and result
bank. Placed, with hold buffers, the clock trees and repair, the design has
192,258 cells, 11% under the 216,000. Nothing was padded; the cell counts
against the plan stay open in `signoff/pending`.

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

* The cell counts after synthesis differ from the plan's estimates by more
  than 25% at both levels (pending, see Status).
* The top's setup slack at SS is 0.0 ps: the worst path ends on a lockup
  latch into a partition, which borrows time; the worst path across the
  levels has +32.6 ps (flat timing). Sign-off's figure does not show the
  margin of the paths into flops.
* Global routing of the top ends with 2 tracks over the derated capacity on
  2 gcell edges, the partition's with 1 on 1; none is short of real tracks,
  and detailed routing is clean at both levels.
* The summed IR drop relies on the partition's abstract describing its M6
  supply stripes as 2.7 um segments: sign-off's analysis draws a block's
  current at the middle of each pin shape, and with whole stripes the top
  read 1.53% VDD and 1.91% VSS, nearly all of it along the stripes to the
  partition's centre line (runs top-route-2).
* Mutants: the top keeps three survivors of 30 in all and three of 20 in
  control (above the bars), the same six in every run so far; each is
  explained in `doc/verification.rst`, and none has a better test yet.
* Scan capture is simulated with zero delay and four patterns; about half of
  the `clk_core` flops sit behind a clock gate that is off in those
  patterns (`doc/verification.rst`).
