============
top-route-8
============

Eighth back end of ``lpm_top``, for release 1.4: the partition with the SRAM
clock gates, and the top's repair hooks timing the DSP outputs' hold at FF
with FF's own D. Its global route at the flow's seed ended one track over:

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (304.4, 137.9) (306.7, 140.2) um: 95% of what detailed routing can fill

This run finds the cause and places the top so that the edge is no longer
crowded. The build with the fix is run top-route-9, the top of release 1.4. Both builds below use the make files' threads (placement 4, back
end 6).

Cause
=====

The edge lies between the gcells x = 304.95 to 305.52 um and 305.52 to
306.09 um on the row y = 139.08 to 139.65 um, the spine's second gcell row
from the north partitions, at the east end of column 2's crossbar window. The
router's report gives a capacity of 21 and 22 nets; layer assignment put the
extra track on M2. We traced each net through its buffers to its driver and
loads in the DEF of global route (queries not kept in the project):

=================================== ==== ==============================================
kind                                nets example
=================================== ==== ==============================================
scan links (QN to SI)               9    ``u_xbar.g_dest[3].data_q[11]`` at x = 433 um to
                                         ``u_xbar.g_dest[2].data_q[7]`` at x = 297 um
bits of the crossbar's source bus   8    ``u_band2/xo_data[0]``, ``u_band0/xo_data[1]``
readout chain                       5    ``ro_chain_b0_g1`` to ``ro_chain_b0_join``
=================================== ==== ==============================================

Only one of the 22 starts and ends beside the edge (``hold10221`` to
``u_xbar.g_dest[2].data_q[21]/SI``); the others pass through. The cells
around it (``g_dest[2]`` registers, their AO muxes, inverters, repair
buffers moved in by up to 110 um, one hold buffer and one clock leaf
buffer) add pins but little through-traffic, and no clock net crosses the
edge. The held cells' packing, the repairs' buffers and the tree are
therefore not the cause. With 22 nets on a capacity of 21, a small change
in the repairs after the tree decides whether the edge is over.

The scan links are the cause. ``scan_chains.tcl`` stitches the chains by
the locations of the first placement, and ``port_registers.tcl`` held the
port registers only through the second, timing-driven one. In the first,
the crossbar registers of columns 2 and 3 stood together near x = 178 um
(``g_dest[2].data_q[7]`` at 179.3 um, ``g_dest[3].data_q[11]`` at 178.2 um),
and the serpentine joined them in turn. Held beside their pins, at
x = 290 to 312 um and 415 to 440 um, their links then ran back and forth
along the north edge, with repair buffers on the line between them. On
the edge's row, the line x = 310 um was crossed by 30 nets, 16 of them scan
links; on the row above, the spine's top row, by 27, 19 of them scan links.
Over the whole top (sum of the distance between chained flops,
``scan_chains.txt`` on the DEFs):

=========================================== ========= =========
scan wire                                   before    after
=========================================== ========= =========
first placement (``3_1_place_gp_skip_io``)  12.7 mm   13.8 mm
timing-driven placement (``placed.def``)    53.9 mm   31.6 mm
links over 50 um at placement               212       88
=========================================== ========= =========

Fix
===

``config.mk`` runs ``port_registers.tcl`` before the first placement too
(``PRE_GLOBAL_PLACE_SKIP_IO_TCL``), so the chains are stitched where the
port registers, their own logic and the chain gates will stand. Before the
timing-driven placement the script first releases what it held
(``FLW-0965``: 2,736 cells) and holds them again; it makes the crossbar
windows' blockages once. The second run holds 8 registers more (168
north and 168 south against 164 and 164), which the stitch has made port
registers; we did not trace which. Of the 2,736 cells held in the first
run, 1,340 stand at the same place after the second, the others 0.15 um
away on average (at most 6.4 um).

At the edge, 15 nets cross after the fix, none of them a scan link; at
x = 310 um, 21 nets (4 scan links) on the edge's row and 16 (none) on the
top row. The 88 long links left are mostly the ingress registers
(``u_ingress.e0_data_q``, ``u_bcast.e1_data_q``), which stand mid-die in
the first placement, before the pins are placed, and at the west edge
after it, and the readout ring's entries. They run along the spine's
middle and were not treated.

The maps of guides a gcell (``make route-demand-top``) before
(``runs/images/top_route_8_before.png``) and after
(``runs/images/top_route_8_after.png``) show the north edge between columns
2 and 3 red before and mostly green after.

Results
=======

Before is the main build's top at commit 296f1ae, copied into this
worktree's build; placement redone here from that commit gave a
byte-identical ``placed.def``, and the back end was not run again. After is
``make back-end-top`` on commit 63b85d4 (2 minutes 10 seconds), seed 1;
run again after a change to the script's layout, it gave the same
``placed.def`` and figures.

================================== ====================== ======================
figure                             before (296f1ae)       after (63b85d4)
================================== ====================== ======================
global route overflow              1 edge, 1 track (M2)   0
tightest area                      (304.4, 137.9) 95%     (180.1, 102.6) 94%
busiest line (route-demand)        1,267 at x = 308 um    1,252 at x = 140 um
global route wire                  589,999 um             580,372 um
detailed route violations          0                      0
setup SS (final)                   +24.0 ps               +13.7 ps
hold FF (final)                    +10.4 ps               +11.1 ps
hold SS / setup FF (final)         +31.5 / +192.7 ps      +34.5 / +203.9 ps
hold buffers (final)               2,290                  2,658
cells / cell area (final)          29,749 / 4,424.9 um2   29,779 / 4,436.0 um2
domain skew, SS                    28.5 ps                26.3 ps
top against band, SS               6.7 ps                 4.7 ps
================================== ====================== ======================

Two figures are worse:

* **Hold buffers**, 368 more. The long scan links met shift hold on their
  wire alone; short links need padding. At global route, the SI paths held
  831 hold buffers before and 944 after (links under 20 um: 826 and 922;
  links over 50 um: none in either). After the fix, 1,981 of the 2,658
  final hold buffers are on SI paths; that split was not measured on the
  build before. The other cells fell by 338, so the cell area grew by
  11.1 um2.
* **Setup at SS**, +13.7 ps against +24.0 ps, on
  ``u_readout.round_q[1]`` to ``u_readout.ds_a_q[15]``, an adder path of
  the readout with no scan or hold cell on it (before:
  ``u_readout.p3_sin_q[7]`` to ``u_readout.m1_rows_q[32]``). The
  placement changed with the scan nets; we did not find a link between the
  fix and this path.

On the final DEF after the fix, ``make scan-flush-top`` passed (9 chains
traced as listed, 0 errors in the flush) and ``make scan-capture-top``
passed.

``make insertion-top`` measures the port registers' mean insertion after
the fix at 478.1 ps at SS, against 477.9 ps in the committed insertion
file. Neither that file nor the top's hand-off views were written again in
this run, and sign-off was not run.

Seeds
=====

``make -j3 seeds-top`` on commit c7b0ab3 (three seeds at a time on 2
threads each, 2026-12-24 21:29 to 21:39 UTC), edges over the derated
capacity at global route:

============================================== = = = = = = =
placement                                      1 2 3 4 5 6 7
============================================== = = = = = = =
top-route-7, with spares (release 1.2)         0 0 0 0 0 0 2
top-route-8, chains stitched before the hold   1 - - - - - -
top-route-9, registers held at both placements 0 0 0 0 0 1 0
============================================== = = = = = = =

Seeds 2 to 7 of top-route-8 were not built.

::

    seed 1: overflow 0 edges, 0 tracks (none), wire 580372 um, setup SS +4.3 ps, hold SS +15.1 ps, hold FF -11.2 ps
    seed 6: overflow 1 edges, 1 tracks (M4:1), wire 565847 um, setup SS +9.1 ps, hold SS +16.3 ps, hold FF -4.1 ps

Seed 1 is the flow's. Seed 6's edge is on M4, one track over the derated
capacity; it was not traced. Setup at global route ranges from -22.9 to
+36.0 ps over the seven seeds (estimates before the repairs after routing).
Only seed 1 was taken further than global route.
