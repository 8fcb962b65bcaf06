============================
Cessnock-LPM release notes
============================

Release 1.2
===========

What the release is
-------------------

Release 1.2 hands Cessnock-LPM to the DSP chip's integration as the hard
macro ``lpm_top``, with eight copies of the hardened partition ``lpm_band``,
as release 1.1 did. It replaces release 1.1. Its function, RTL and
constraints are those of release 1.1; its layouts hold spare cells at both
levels, so that a fix after the base layers are frozen can be made in
metal only, and the top is placed so that its global routes no longer hang
on one placement seed.

Changes since release 1.1
-------------------------

* **Spare cells.** Both levels hold clusters of tied-off spare cells: 10
  clusters of 23 spares in each partition and 18 at the top, 1.11% and
  1.40% of the placed standard cells, every standard cell within 40 um of a
  cluster (Cessnock-LPM specification, section Spare cells; Cessnock-LPM
  integration note, section Spare cells). Their leakage at SS is 25.0 uW in
  all, 0.43% of the design's. The plain channels of the top hold no cell
  beyond 16 um from the spine.
* **Metal-only changes.** ``make eco-band`` and ``make eco-top`` apply a
  change description to the level's signed-off database, and ``make
  eco-signoff-band`` and ``make eco-signoff-top`` judge the variant with
  sign-off's frozen check (Cessnock-LPM integration note, section Metal-only
  changes). One trial at each level kept every cell in place
  (``runs/eco_trials.rst``); no ECO is part of this release.
* **Top placement.** The readout chain's gates are held by their pins, half
  at each edge of the spine, cells that the placer leaves in a crossbar
  window stay there, and the placer's routability target is 0.7. Global
  routing of the top now ends with no overflow at placement seeds 1 to 6 and
  two gcell edges over at seed 7, where release 1.1 gave 14 at seed 2 (runs
  top-route-6 and top-route-7). The flow's seed is 1.
* **Flow reports.** The flow's stage reports of the top time each corner in
  a session of its own, and the global route stage prints the router's
  final overflow.
* **Views.** Every view of both levels was written again from the new
  layouts. The partition's abstract (LEF) is unchanged. The slow-corner
  insertion at the top's port registers, from which the top's constraints
  widen the port budgets, is 462.0 ps (459.8 ps in release 1.1).

Release commit
--------------

The release is built from a fresh clone of the release commit by the
commands below, with ``--release``. The commit, the times and the verdicts
of that build are recorded here once it has run.

How the release is reproduced
-----------------------------

By the two commands of release 1.1 (below), from a fresh clone of the
release commit beside the folder of locked limits.

Views
-----

The views are those of release 1.1, listed below, written again from the
new layouts. Their table, with each file's checksum, is generated from the
release build's manifest once that build has run.

Figures
-------

Figures of the layouts of commit 50be546, signed off as band-signoff-6 and
top-signoff-5 with ``--record``. The own reports ran on the same layouts.

================================== ======================== ================================================ ======================
figure                             limit                    measured                                         run
================================== ======================== ================================================ ======================
verdict, partition                 SIGNOFF PASS             see section Release commit                       band-release-1.2
verdict, top                       SIGNOFF PASS             see section Release commit                       top-release-1.2
``clk_core`` period                0.853333 ns              setup +34.8 ps SS, hold +8.9 ps FF               band-signoff-6
``clk_core`` period, top           0.853333 ns              setup +27.7 ps SS (``u_readout.cyc_q[5]`` to     top-signoff-5
                                                            ``u_readout.phi_q[15]``), hold +10.5 ps FF
flat timing, both levels           no negative slack        func: setup +18.5 ps SS, +214.3 ps FF, hold      ``make flat-timing``
                                                            +28.8 ps SS, +9.0 ps FF. shift: setup
                                                            +575.8 ps SS, hold +9.0 ps FF
throughput                         38,000 cycles            35,024 cycles a snapshot                         top-signoff-5, bench
                                                                                                             run ``workload``
insertion, both levels             595 ps                   481.8 ps SS, 289.7 ps FF                         ``make flat-clock``
skew, whole domain                 100 ps                   23.8 ps SS, 25.0 ps FF                           ``make flat-clock``
skew split (DR-12)                 40 / 20 / 20 ps          13.5 / 5.7 / 12.8 ps SS, inside a partition,     ``make flat-clock``
                                                            among the partition pins, top flops against
                                                            the partitions' mean
static drop, both levels summed    2% of 0.7 V              0.503% VDD, 0.654% VSS                           ``make ir-sum``
static drop, top's share           1.5% (plan)              0.181% VDD, 0.221% VSS                           ``make ir-sum``
static drop, partition's share     0.5% (plan)              0.322% VDD, 0.434% VSS                           ``make ir-sum``,
                                                                                                             band-signoff-6
static drop, top alone             2%                       0.69% VDD, 0.49% VSS                             top-signoff-5
power on the workload, TT          none                     331.4 mW macro, 40.6 mW a partition              top-signoff-5,
                                                                                                             band-signoff-6
spare leakage, SS                  none                     2.56 uW a partition, 4.60 uW top, 25.0 uW in     ``make spare-leakage``
                                                            all (0.43% of the design's leakage)
spare cells                        1% of placed cells,      1.11% and 29.3 um partition, 1.40% and 37.2 um   ``make report-spares``
                                   40 um reach              top
partition outline                  11,250 um2 (goal)        11,246 um2, utilization 54.3% (54.0% without     band-signoff-6
                                                            spares)
top outline                        118,000 um2 (goal)       116,838 um2 (486.216 x 240.300 um)               top-signoff-5
global routing overflow            none                     0 gcell edges, top and partition; top at         top-route-7,
                                                            placement seeds 1 to 7: 0, 0, 0, 0, 0, 0, 2      band-route-5
channels between partitions        12 um                    10.37 to 10.80 um                                ``make reports``
hold buffers                       10% of cell area         5.46% partition, 3.14% top                       ``make reports``
SLVT cells                         28% of cells             4.4% partition, 6.0% top                         ``make reports``
cells, corrected plan              16,700 / 20,100 /        16,685 / 20,132 / 195,701 placed                 ``make reports``
                                   192,000 placed
coverage, top                      90%                      lines 98.95%, branches 98.12%                    top-signoff-5
coverage, partition                90%                      lines 99.12%, branches 98.61%                    band-signoff-6
mutants caught, top                85%, 70% in control      28 of 30, 17 of 20                               top-signoff-5
mutants caught, partition          85%, 70% in control      30 of 30, 20 of 20                               band-signoff-6
faults of the own checks           every one caught         7 of 7 top, 1 of 1 partition                     top-signoff-5,
                                                                                                             band-signoff-6
DRC in the windows drawn           0 violations             0 in 245 of 1,225 windows top, 0 in 36 of 120    top-signoff-5,
                                                            partition                                        band-signoff-6
================================== ======================== ================================================ ======================

The own gate-level checks passed on the same layouts: ``make scan-flush-band``,
``scan-flush-top``, ``scan-capture-band``, ``scan-capture-top`` and
``xprop-top``. Flat timing counts 294 unclocked registers, the spare flops,
whose clocks are tied low.

What is open
------------

* Global routing of the top ends two gcell edges over the derated capacity
  at placement seed 7 (M4, real tracks free); seeds 1 to 6 end with none.
* The top's five surviving mutants have no killing test. No port sequence
  that the specification allows reaches them.
* The spare flops and a functional change with an RTL patch have not been
  tried in the ECO stage.
* What was not run: a DRC of the whole die, a dynamic drop and current
  density analysis, test pattern generation and fault coverage, and timing
  of scan capture at speed.

Release 1.1
===========

Release 1.1 had the same RTL and constraints, and layouts without spare
cells.

What the release is
-------------------

Cessnock-LPM is the longitudinal power monitor of the 1.6T coherent DSP,
built in ASAP7 at 1.171875 GHz. Release 1.1 hands it to the DSP chip's
integration as one hard macro, ``lpm_top``. The macro holds the top's own
logic and eight copies, ``u_band0`` to ``u_band7``, of the hardened
partition ``lpm_band``, with four SRAMs each. It replaces release 1.0.

Both levels are signed off at their own level. The partition's sign-off
runs ``signoff/lpm_band.toml``. The top's runs ``signoff/lpm_top.toml``, times
each partition by its timing view and checks that the partition's own run
passed. Both levels flat are timed and their clock tree and static drop
are summed by the project's own reports.

The release holds:

* the views of both levels, listed with their checksums in section Views;
* the RTL, frozen at commit 0553779 and unchanged since;
* the documents that the chip and software need: the Cessnock-LPM
  specification, the Cessnock-LPM interface, Constraints and budgets,
  Verification and the Cessnock-LPM integration note, which says what the
  chip must meet and may assume.

Changes since release 1.0
-------------------------

The partition's layout is that of release 1.0. Every view of the partition
has the checksum that it had in release 1.0, except the GDS file, which has
the same size and was written again with a new date. The RTL is
unchanged, and so are the constraints but for the generated insertion file
that the top's constraints read (below). The top was placed again so that its
global routes end with no overflow (run top-route-5):

* Each port register is placed with its own input logic, and the crossbar's
  muxes sit at their taps, in bit-sliced lines along the spine.
* The readout's 64-bit OR tree is rebuilt as a chain with one OR gate a
  column.
* Soft blockages keep the middle of the spine free at each column's
  crossbar pins, and the placement density is 0.40 (was 0.50).

Global routing of the top now ends with no gcell edge over the derated
capacity (was 7 edges a track over), and the worst setup at the top in
func at SS rose from +6.9 ps to +25.9 ps. The slow-corner insertion at the
top's port registers, from which the constraints widen the port budgets by
D, fell from 476.5 ps to 459.8 ps, so D at SS grew to 136.3 ps (Cessnock-LPM
integration note, section Clock). The top's abstract and timing models were
written again from the new layout, and the register port's pins on the
north edge changed order (Cessnock-LPM integration note, section Ports).

Release commit
--------------

* Release commit: 3f4808c (release 1.1), with the layouts of commit
  b4cefee. The commits between them change documents and run records
  only. Later commits change documents only.
* Fresh clone and start of ``make signoff``: 2026-12-24 01:49:46 UTC.
* End of ``make signoff``: 2026-12-24 02:46:10 UTC, 56 minutes, exit 0.
* Partition, with ``--release``: ``SIGNOFF PASS lpm_band: 31 passed; not
  applicable: frozen, antenna, levels``.
* Top, with ``--release``: ``SIGNOFF PASS lpm_top: 32 passed; not
  applicable: frozen, antenna``.
* The two runs are band-release-1.1 and top-release-1.1 in the table of
  runs. Their excerpts are ``runs/signoff/lpm_band_release.txt`` and
  ``runs/signoff/lpm_top_release.txt``.

How the release is reproduced
-----------------------------

From a fresh clone of the release commit, with the tools that the tool
notes list, the release is built and judged by two commands:

::

    make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
    python3 scripts/flow/release_views.py build/handoff/MANIFEST.txt \
      --commit $(git rev-parse --short HEAD) --out doc/release_views.inc

``make signoff`` builds both levels from the RTL to GDS, runs the sign-off
of the partition and then of the top, here with ``--release``, the
project's own checks, and ``make handoff``. ``--release`` runs every check
with the release bars, and nothing may be open. Sign-off's ``record`` check
compares each run's main figures with ``runs/signoff.csv``, within 2%, so
the build also shows that the committed figures come back. The clone sat
beside the folder of locked limits, so sign-off's ``lock`` check compared
them. The second command writes the table of section Views from the
manifest that ``make handoff`` wrote. The release needs SIGNOFF PASS from
both runs and every own check passing.

The build came back as committed. Both runs' ``record`` checks passed,
every own check passed, and the flat clock and summed drop reports equal
the copies in ``runs/flat/``. The flat timing report differs only in its
run times. Of the 22 views, 20 have the same checksum as those of the
build of top-signoff-4. The two GDS files differ only in their time stamps:
with the dates of the library and structure headers left out, each has the
same SHA-256 as before.

Views
-----

``make handoff`` gathers 22 files into ``build/handoff/``: the GDS, routed
netlist and SS and FF parasitics of each level, the top's abstract and four
timing models, the partition's abstract and three timing views, and the
constraints of both levels with the slow-corner insertion file that the
top's constraints read. It fails on a missing or empty file and on a top
GDS that does not hold the partition's layout in all eight instances. The
Cessnock-LPM integration note, section Hand-off views, says what each file
holds and what the chip must know about it. The 14 text views are also
committed in ``handoff/``, and sign-off's ``rebuilt`` check holds them equal
to the built ones.

The table is generated by ``scripts/flow/release_views.py`` from the
manifest, and its first line, a comment, names the manifest, the commit it
was built from and its number of files. The script fails, and writes
nothing, on a manifest that can't be read or lists no file, and on a line
that it can't parse. ``make checks-test`` runs it on good and bad manifests
(``tests/checks/test_release_views.py``).

.. include:: release_views_1_1.inc

Figures
-------

Figures of the layouts of commit b4cefee. The release runs above gave the
same sign-off figures as band-signoff-5 and top-signoff-4, which ran with
``--record`` on the tree of that commit. The own reports ran on the same
layouts.

================================== ======================== ================================================ ======================
figure                             limit                    measured                                         run
================================== ======================== ================================================ ======================
verdict, partition                 SIGNOFF PASS             SIGNOFF PASS, 31 checks, release bars            band-release-1.1
verdict, top                       SIGNOFF PASS             SIGNOFF PASS, 32 checks, release bars            top-release-1.1
``clk_core`` period                0.853333 ns              setup +46.2 ps SS, hold +9.3 ps FF               band-signoff-5
``clk_core`` period, top           0.853333 ns              setup +25.9 ps SS (``ig_sof`` to                 top-signoff-4
                                                            ``u_ingress.beat_q[0]``), hold +10.0 ps FF
flat timing, both levels           no negative slack        func: setup +21.2 ps SS, +215.1 ps FF, hold      ``make flat-timing``
                                                            +25.9 ps SS, +8.1 ps FF. shift: setup
                                                            +567.8 ps SS, hold +8.1 ps FF
throughput                         38,000 cycles            35,024 cycles a snapshot                         top-signoff-4, bench
                                                                                                             run ``workload``
insertion, both levels             595 ps                   482.8 ps SS, 290.1 ps FF                         ``make flat-clock``
skew, whole domain                 100 ps                   28.4 ps SS, 27.2 ps FF                           ``make flat-clock``
skew split (DR-12)                 40 / 20 / 20 ps          11.7 / 7.2 / 16.6 ps SS, inside a partition,     ``make flat-clock``
                                                            among the partition pins, top flops against
                                                            the partitions' mean
static drop, both levels summed    2% of 0.7 V              0.505% VDD, 0.651% VSS                           ``make ir-sum``
static drop, top's share           1.5% (plan)              0.183% VDD, 0.223% VSS                           ``make ir-sum``
static drop, partition's share     0.5% (plan)              0.322% VDD, 0.428% VSS                           ``make ir-sum``,
                                                                                                             band-signoff-5
static drop, top alone             2%                       0.70% VDD, 0.53% VSS                             top-signoff-4
power on the workload, TT          none                     334.4 mW macro, 41.0 mW a partition              top-signoff-4,
                                                                                                             band-signoff-5
partition outline                  11,250 um2 (goal)        11,246 um2, utilization 54.1%                    band-signoff-5
top outline                        118,000 um2 (goal)       116,838 um2 (486.216 x 240.300 um)               top-signoff-4
global routing overflow            none                     0 gcell edges, top and partition                 top-route-5,
                                                                                                             band-route-4
channels between partitions        12 um                    10.37 to 10.80 um                                ``make reports``
hold buffers                       10% of cell area         5.50% partition, 3.39% top                       ``make reports``
SLVT cells                         28% of cells             16.8% partition, 6.7% top                        ``make reports``
cells, corrected plan              16,700 / 20,100 /        16,685 / 20,091 / 193,459 placed                 ``make reports``
                                   192,000 placed
coverage, top                      90%                      lines 98.95%, branches 98.12%                    top-signoff-4
coverage, partition                90%                      lines 99.12%, branches 98.61%                    band-signoff-5
mutants caught, top                85%, 70% in control      28 of 30, 17 of 20                               top-signoff-4
mutants caught, partition          85%, 70% in control      30 of 30, 20 of 20                               band-signoff-5
faults of the own checks           every one caught         7 of 7 top, 1 of 1 partition                     top-signoff-4,
                                                                                                             band-signoff-5
DRC in the windows drawn           0 violations             0 in 245 of 1,225 windows top, 0 in 36 of 120    top-signoff-4,
                                                            partition                                        band-signoff-5
================================== ======================== ================================================ ======================

The own gate-level checks passed on the same layouts: ``make scan-flush-band``,
``scan-flush-top``, ``scan-capture-band``, ``scan-capture-top`` and
``xprop-top``. The Cessnock-LPM integration note gives the clock, port, scan
and power figures that the chip needs, each with its run.

What is open
------------

* Global routing of the top ends with no overflow at the flow's placement
  seed, not at every seed: over seeds 1 to 7 it ended with 0, 14, 0, 0, 1,
  1 and 0 gcell edges a track over the derated capacity (run top-route-5).
  The other seeds were judged at global routing only.
* The top's five surviving mutants have no killing test. No port sequence
  that the specification allows reaches them.
* What was not run: a DRC of the whole die, a dynamic drop and current
  density analysis, test pattern generation and fault coverage, and timing
  of scan capture at speed.

Known weaknesses
----------------

The Cessnock-LPM integration note, section Known weaknesses, gives each with
its figures and runs:

* segmented supply stripes in the partition's abstract;
* SRAM views, typical only, derated by 10%;
* DRC only on the windows that sign-off draws;
* one set of parasitics for every corner;
* the setup margin at the ingress;
* partitions timed by their views in the top's sign-off;
* the DSP side at TT and FF, assumed to scale with our tree;
* scan capture simulated with zero delay;
* global routing free of overflow at one placement seed;
* the top's surviving mutants.

Release 1.0
===========

Release 1.0 had the same RTL, partition and constraints, and the top's
earlier placement. It was built and judged by the same two commands.

Release commit
--------------

* Release commit: eba5474 (release 1.0). Later commits change documents
  only.
* Fresh clone and start of ``make signoff``: 2026-12-23 18:36:56 UTC.
* End of ``make signoff``: 2026-12-23 19:41:16 UTC, 64 minutes, exit 0.
* Partition, with ``--release``: ``SIGNOFF PASS lpm_band: 31 passed; not
  applicable: frozen, antenna, levels``.
* Top, with ``--release``: ``SIGNOFF PASS lpm_top: 32 passed; not
  applicable: frozen, antenna``.

Views
-----

.. include:: release_views_1_0.inc

Figures
-------

Figures of the layouts of commit 53925f7, with the partition at 54%
utilization. Sign-off runs band-signoff-4 and top-signoff-3 ran with
``--record``. The own reports ran on the same layouts.

================================== ======================== ================================================ ======================
figure                             limit                    measured                                         run
================================== ======================== ================================================ ======================
verdict, partition                 SIGNOFF PASS             SIGNOFF PASS, 30 checks, goals included          band-signoff-4
verdict, top                       SIGNOFF PASS             SIGNOFF PASS, 31 checks, goals included          top-signoff-3
``clk_core`` period                0.853333 ns              setup +46.2 ps SS, hold +9.3 ps FF               band-signoff-4
``clk_core`` period, top           0.853333 ns              setup +6.9 ps SS (port ``ig_valid``),            top-signoff-3
                                                            hold +9.5 ps FF
flat timing, both levels           no negative slack        func: setup +5.3 ps SS, +210.5 ps FF, hold       ``make flat-timing``
                                                            +25.9 ps SS, +8.1 ps FF. shift: setup
                                                            +602.8 ps SS, hold +8.1 ps FF
throughput                         38,000 cycles            35,024 cycles a snapshot                         top-signoff-3, bench
                                                                                                             run ``workload``
insertion, both levels             595 ps                   494.6 ps SS, 291.6 ps FF                         ``make flat-clock``
skew, whole domain                 100 ps                   32.2 ps SS, 25.5 ps FF                           ``make flat-clock``
skew split (DR-12)                 40 / 20 / 20 ps          11.7 / 9.6 / 19.4 ps SS, inside a partition,     ``make flat-clock``
                                                            among the partition pins, top flops against
                                                            the partitions' mean
static drop, both levels summed    2% of 0.7 V              0.505% VDD, 0.651% VSS                           ``make ir-sum``
static drop, top's share           1.5% (plan)              0.183% VDD, 0.223% VSS                           ``make ir-sum``
static drop, partition's share     0.5% (plan)              0.322% VDD, 0.428% VSS                           ``make ir-sum``,
                                                                                                             band-signoff-4
static drop, top alone             2%                       0.91% VDD, 0.66% VSS                             top-signoff-3
power on the workload, TT          none                     334.2 mW macro, 41.0 mW a partition              top-signoff-3,
                                                                                                             band-signoff-4
partition outline                  11,250 um2 (goal)        11,246 um2, utilization 54.1%                    band-signoff-4
top outline                        118,000 um2 (goal)       116,838 um2 (486.216 x 240.300 um)               top-signoff-3
channels between partitions        12 um                    10.37 to 10.80 um                                ``make reports``
hold buffers                       10% of cell area         5.50% partition, 3.39% top                       ``make reports``
SLVT cells                         28% of cells             16.8% partition, 5.1% top                        ``make reports``
cells, corrected plan              16,700 / 20,100 /        16,685 / 20,091 / 192,584 placed                 ``make reports``
                                   192,000 placed
coverage, top                      90%                      lines 98.95%, branches 98.12%                    top-signoff-3
coverage, partition                90%                      lines 99.12%, branches 98.61%                    band-signoff-4
mutants caught, top                85%, 70% in control      28 of 30, 17 of 20                               top-signoff-3
mutants caught, partition          85%, 70% in control      30 of 30, 20 of 20                               band-signoff-4
faults of the own checks           every one caught         7 of 7 top, 1 of 1 partition                     top-signoff-3,
                                                                                                             band-signoff-4
DRC in the windows drawn           0 violations             0 in 245 of 1,225 windows top, 0 in 36 of 120    top-signoff-3,
                                                            partition                                        band-signoff-4
================================== ======================== ================================================ ======================

The own gate-level checks passed on the same layouts: ``make scan-flush-band``,
``scan-flush-top``, ``scan-capture-band``, ``scan-capture-top`` and
``xprop-top``. The Cessnock-LPM integration note gives the clock, port, scan
and power figures that the chip needs, each with its run.

What was open
-------------

* Global routing of the top ends 1 track over the derated capacity on 7
  gcell edges. No edge is short of real tracks, and detailed routing is
  clean.
* The top's five surviving mutants have no killing test. No port sequence
  that the specification allows reaches them.
* What was not run: a DRC of the whole die, a dynamic drop and current
  density analysis, test pattern generation and fault coverage, and timing
  of scan capture at speed.
