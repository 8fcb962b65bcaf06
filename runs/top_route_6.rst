============
top-route-6
============

Sixth back end of ``lpm_top``, on the partition of band-route-4, with the
top's synthesis and floorplan unchanged. Release 1.1's placement (top-route-5)
ended global routing with no gcell edge over the derated capacity at the
flow's placement seed only: seeds 1 to 7 gave 0, 14, 0, 0, 1, 1 and 0 edges.
This run finds what lets a seed crowd the spine and places the top so that
global routing ends with no overflow at all seven seeds.

The placer's seed
=================

``OR_SEED`` does not reach placement. The flow passes it to detailed routing
alone (``-or_seed`` in the flow's ``detail_route.tcl``); global placement
draws with ``global_placement -random_seed``, default 1 (laypnr's ``help
global_placement``). ``flow/lpm_top/config.mk`` now sets it from
``LPM_PLACE_SEED`` (default 1, so the flow's own placement is unchanged by
this), and ``make seeds-top`` (``mk/seeds_top.mk``) builds each seed from
the base floorplan through placement, the tree and global routing in a
variant of its own (``FLOW_VARIANT=seedN`` under ``build/lpm_top/seeds``),
three seeds at a time on 2 threads each, about 5 minutes for seven. Each
seed writes one line of ``scripts/flow/seed_summary.py``: the edges over
(GRT-9010), the overflow by layer (GRT-0096), the wire and the func setup
and hold at global route from ``report_stage.tcl``. Seed 1 of the study gave
the same global route as the base build (583,931 um, setup +6.2 ps).

laypnr stopped at times with ORD-0007 (does not exist) on the database that
the step before had just written and that was there afterwards: on four of
seven seeds in one study, run three at a time. Each step of ``seeds-top``
now waits up to a minute for that database; no step stopped so in the
studies after. ``tests/checks/test_seed_summary.py`` runs the summary on a
log with 14 edges over, on one with none, and on one without its congestion
report, which fails.

Cause
=====

Seed 2 ends 14 edges over (M2 6, M4 7, M6 1), 13 of them between x = 178.4
and 181.8 um and y = 99.75 and 107.2 um: the south edge of the spine at the
east end of column 1's crossbar window (x 164.94 to 182.89 um). The
router's tightest area is (180.1, 101.5) to (182.4, 103.7) um at 104%.
Seed 1 has nothing over there. Two things meet at that spot in seed 2 and
not in seed 1; both were found with queries of the placed and routed
databases (not kept in the project).

* **The crossbar windows' cells went to the spine's south edge.**
  ``keep_channels.tcl`` moves every cell but buffers that the placer leaves
  in a soft blockage to the nearer edge of the spine, and for any point
  below the north edge that is the south edge. It was written for the
  channels; the soft blockages over the crossbar windows, added in
  top-route-5, lie inside the spine and were taken for channels. After
  global placement 58 (seed 1), 77 (seed 2) and 53 (seed 3) cells stood on
  the line y = 99.9 um inside the windows, 29 of seed 2's in column 1's,
  among them eight ``u_seq``, ``u_ingress`` and ``u_regs`` flops that the
  placer had left against the window's east side, all put at x = 182.4 to
  182.9 um. In the six rows from y = 99.9 to 103.14 um, the cells between
  x = 180 and 183 um cover 62% of the area with 149 pins in seed 2, 53%
  with 120 in seed 1; the spine as a whole is about a fifth full.
* **The readout chain runs along one edge, chosen by the seed.** Each chain
  gate (``readout_chain.tcl``) ORs the ``ro_data`` bit of a column's north
  and south partition, whose pins face each other across the spine at the
  same x, so both edges pull alike. Of column 1's 64 gates, seed 1 put 51 in
  the north quarter of the spine and 1 in the south, seed 2 none north and
  53 south, seed 3 49 north; every column followed the same side. The chain
  wires then run 124 um along that edge, past the crossbar's registers held
  at the edges. In seed 2, 138 nets cross x = 181 um in the bottom six gcell
  rows, against 93 in seed 1: 62 of them reach crossbar registers or AO
  mux cells, 23 the readout chain, 16 scan inputs, 37 others.

Seed 1 has the chain north and the dumped cells south; seed 2 has both
south. The map of guides a gcell of seed 2
(``runs/images/top_route_6_seed2_before.png``, from ``make seeds-top``) shows
white (over 95% of the derated tracks) at the south edge of column 1.

Fixes
=====

Each was judged at global route over seeds 1 to 7 with ``make seeds-top``,
by the edges over the derated capacity (GRT-9010); n/a is a seed not built
(two stopped on ORD-0007 before the wait was added, and one study was
stopped once seed 1 had failed):

============================================================= == == == == == == ==
placement                                                     1  2  3  4  5  6  7
============================================================= == == == == == == ==
top-route-5 (seeds 4 to 7 from its record)                    0  14 0  0  1  1  0
window cells to the nearest edge of their window              0  0  1  0  3  2  n/a
window cells left where the placer put them                   0  2  0  0  1  3  n/a
and the chain gates held on the middle half of the spine      1  0  0  3  1  0  0
window cells left, routability target 0.7                     2  0  0  0  0  0  0
the chain on the middle half, target 0.7                      4  0  1  n/a n/a n/a n/a
the chain by its pins, even bits north, odd south, 0.7        0  0  0  0  0  0  0
============================================================= == == == == == == ==

* Moving the window's cells to the window's nearest edge put those of
  seed 5 on one line at column 1's window's west side, where three edges
  were over at x = 160 to 166 um, y = 115.7 um. The kept fix leaves them
  where the placer put them (``FLW-0962``: 45 to 86 cells a seed).
* Once the window's cells no longer went to the south edge, the 1 to 4
  edges left sat at spots that moved from seed to seed: by the spine's
  edges at x = 178 to 187 um (columns 1 and 2), and on gcell rows with 13
  to 15 horizontal tracks where most have 24 to 26 (y = 115.7 and 126.5 um),
  as read in the congestion reports of the second, fourth and fifth rows.
* Held on the middle half, on the lines of the buses' bands, the chain's
  gates added to the bands: seed 1's edge was at (315.8, 130.0) um on the
  top line, with the broadcast taps' bit 15 and the readout's multiplier.
* The routability target of 0.7 in place of 0.8 makes the placer swell
  cells in congested gcells earlier, leaving room for what the tree, the
  repairs and the hold buffers add after placement. Alone it left seed 1
  two edges over, at (139.1, 126.5) and (180.1, 132.8) um.

Kept (last row): ``keep_channels.tcl`` moves only the cells of the channels
and leaves those of the crossbar windows; ``port_registers.tcl`` holds each
chain gate through global placement at the mean x of its two ``ro_data``
pins, even bits in the north quarter of the spine and odd bits in the south,
on the line of its bit (as the crossbar's edge logic), so each edge carries
half of the chain whatever the seed; ``GLOBAL_PLACEMENT_ARGS`` aims at 0.7.
None of it depends on the free space along the spine's center line or in
the channels.

============= ======= ====== ====== ====== ====== ====== ======
seed          1       2      3      4      5      6      7
============= ======= ====== ====== ====== ====== ====== ======
edges over    0       0      0      0      0      0      0
wire (um)     598,329 592,078 597,401 580,186 592,118 594,606 595,802
setup SS (ps) -15.5   -2.9   +8.3   -1.6   +1.5   +1.0   +5.3
============= ======= ====== ====== ====== ====== ====== ======

Setup at global route is that of the estimates, before detailed routing's
repair. At seed 1 it is -15.5 ps against +6.2 ps for top-route-5's
placement, on the output port ``snap_req`` from ``u_ingress.snap_req_q``,
where hold repair after the tree put an ``HB3xp67`` of 83 ps before the
long wire to the register port. Over the seven seeds it ranged from -15.5
to +8.3 ps; over the same seeds with the chain on the middle half, from
-27.2 to +18.5 ps. After detailed routing's repair the flow's final report
reads +15.3 ps (below).

After the fixes, seed 2 (``runs/images/top_route_6_seed2_after.png``):

::

    crossings: max 1245 at x = 184 um, mean 839, 95th percentile 1161
    gcells: max 28 guides, 99th percentile 22
    [INFO GRT-9011] Tightest area (176.7, 103.7) (179.0, 106.0) um: 96% of what detailed routing can fill

against, before:

::

    crossings: max 1265 at x = 185 um, mean 823, 95th percentile 1185
    gcells: max 32 guides, 99th percentile 24
    [INFO GRT-9011] Tightest area (180.1, 101.5) (182.4, 103.7) um: 104% of what detailed routing can fill

The last row was built again from the committed flow (``make seeds-top``,
5 minutes 8 seconds): the same seven lines, line for line.

Clock and hand-off
==================

The tree is built on the new placement with the same settings. ``make
insertion-top`` measures the port registers' mean insertion at SS as
459.5 ps, against 459.8 ps in the committed insertion file. Neither that
file nor the top's hand-off views were written again in this run, and
``make flat-clock`` was not run.

Results
=======

``make back-end-top`` with the fix, seed 1, 6 threads (2 minutes 41
seconds): global routing ends with no overflow (no GRT-9010 line), with the
same global routes as seed 1 of the study (598,329 um); detailed routing
ends with no violation. ``make report-top`` reads the placement's setup
at -19.4 ps (16 endpoints, -85.9 ps in all), where top-route-5's placement
read -215.1 ps (15 endpoints, -1,058.6 ps), both on the ideal clock of the
placement report.

================================= ================== ==================
figure                            top-route-5        top-route-6
================================= ================== ==================
global route overflow, seed 1     0                  0
seeds 1 to 7 with no overflow     4 of 7             7 of 7
global route wire                 583,931 um         598,329 um
placement setup (report-top)      -215.1 ps          -19.4 ps
global route setup, func SS       +6.2 ps            -15.5 ps
detailed route violations         0                  0
flow setup, func SS               +17.3 ps           +15.3 ps
flow hold, FF                     -6.8 ps            -10.8 ps
placed cells                      29,459             29,305
hold buffers (flow's count)       2,375              2,576
SLVT cells                        1,964              1,834
================================= ================== ==================

The flow's final report puts its worst hold at FF on ``snap_req``
(-10.8 ps), an output port like top-route-5's ``ig_ready`` (-6.8 ps), whose
miss in the flow's two-corner session top-route-5 traced to the widening D
taken from the slow corner at both corners; sign-off, one corner a session,
passed ``ig_ready`` there. Sign-off was not run on this layout, so whether
``snap_req`` passes there is open.
