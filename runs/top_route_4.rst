============
top-route-4
============

Fourth back end of ``lpm_top``, on the partition of band-route-4, and its
sign-off top-signoff-3 on commit 53925f7. Three things changed or were
found: the bump feed points, the balance of the partition clock pins, and
a study of the global routes over several placement seeds.

Bump feed points
================

The top's first sign-off run of this layout failed ``rebuilt``:

::

    FAIL  rebuilt      9 of 10 items passed, 1 s
            fail signoff/lpm_top_power.toml: differs from build/lpm_top/power_sources.toml

The committed feed points were still those of the first outline's die,
246.24 um tall, so the top row of VSS pads reached 0.82 um past the north
edge of the 240.3 um die. In top-signoff-2 the built copy had not been
written again either, so ``rebuilt`` passed and the drop of 0.72% VDD and
0.56% VSS was read with the old feed points. The file is generated again
from the floorplan and committed. With the right bumps the top alone drops
0.91% VDD and 0.66% VSS, and the sum of both levels is 0.505% VDD and
0.651% VSS at the partitions' pins (``make ir-sum``).

Partition pin balance
=====================

With the partition of band-route-4, ``make flat-clock`` failed the plan's
20 ps between the top's flops and the partitions' flops:

::

    top flops 6583: -31.3 to +0.7 ps from that mean
    flat_top_offset_ps 31.3 20 FAIL
    flat_top_offset_ps_ff 22.1 20 FAIL

The new tree inside the partition puts its flops later, against the top's
estimate from the partition's view, than the old one did. The pins were
balanced 6 ps later than the top's flops' mean (``LPM_BAND_PIN_LEAD_PS``).
The top's flops spread over 32 ps, so their middle must sit on the
partitions' mean, 15 ps later than it was. At a lead of -9 ps:

::

    top flops 6583: -19.4 to +12.7 ps from that mean
    flat_top_offset_ps 19.4 20 PASS
    top flops 6583: -17.3 to +4.7 ps from that mean
    flat_top_offset_ps_ff 17.3 20 PASS

The margin at SS is 0.6 ps. The top's own spread of 32 ps leaves at best
16 ps.

Global routing over placement seeds
===================================

The overflow that global routing ends with moved from 1 to 16 gcell edges
between builds that changed little, so single builds could not judge a
setting. We built the top to global route with the placer's seed at 1 to 4
(``-random_seed`` in ``GLOBAL_PLACEMENT_ARGS``), 6 threads, on the partition
of band-route-4 with the lead still at 6 ps. Each figure is the number of
gcell edges one track over the derated capacity. No edge was short of real
tracks in any build.

==================================================== ======= ======= ======= =======
setting                                              seed 1  seed 2  seed 3  seed 4
==================================================== ======= ======= ======= =======
as kept (``flow/lpm_top``)                           2       10      3       8
registers that feed both partitions of a column      1       1       5       8
over every spine row, a gap of their width beside
each
the same, spine 42.66 um in place of 40.5 um         4       1       6       n/a
==================================================== ======= ======= ======= =======

Single builds at seed 1: M6 straps at 21.6 um in place of 10.8 um, 15
edges; padding of one site on the AO and OA cells of six inputs and more, 16
edges; routability target 0.7, 7 edges; the spread registers with a quarter
of the row cost, 5 edges.

The tightest areas were, build after build, the crossbar's output muxes
(AO332, AO222 and AO32 cells) of a column, in the middle of the spine, where
all 256 wires of the crossbar's source bus come down to them, and beside
them the broadcast taps of that column. Between x = 160 and 190 um the
guides cross a line across the spine about 2,000 times on M2, M4 and M6,
against about 800 at x = 60 to 140 um. None of the settings moved the
counts clearly below the spread between seeds, so none was kept. The
spine at 42.66 um would have left 112 um2 under the die goal.

The layout that was signed off (seed 1, lead -9 ps) ends global routing with
7 edges a track over, where the same placement with the lead at 6 ps ended
with 2. Detailed routing ends with no violation, and sign-off's routing
check passed. The overflow stays open.

Results
=======

================================= ================== ==================
figure                            top-signoff-2      top-signoff-3
================================= ================== ==================
verdict                           SIGNOFF PASS, 31   SIGNOFF PASS, 31
setup, func SS                    +13.2 ps           +6.9 ps, ``ig_valid``
                                                     to ``u_ingress.idle_count_q[6]``
hold, FF                          +10.4 ps           +9.5 ps
drop, top alone                   0.72% / 0.56%      0.91% / 0.66%
                                  (old feed points)
power on the workload             331.0 mW           334.2 mW
global route overflow             2 edges            7 edges
cells after synthesis             20,144             20,091
flat timing, func SS setup        +5.0 ps            +5.3 ps
flat timing, FF hold              +9.7 ps            +8.1 ps
flat clock, SS insertion / skew   505.1 / 35.3 ps    494.6 / 32.2 ps
================================= ================== ==================

The top was synthesized again, since its synthesis reads the partition's
slow view, which changed with band-route-4.

The pin placer places the ingress pins from the first placement, so they
moved with it: on the west edge they now span y = 114.4 to 139.3 um, where
top-route-3 had them at 100.9 to 125.8 um, both within the spine.
