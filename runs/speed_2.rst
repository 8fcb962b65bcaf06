==========================================================
speed-layout: trial and final layouts at 0.800 ns
==========================================================

The layouts of release 1.5, from the first trial of the unchanged RTL at
0.800 ns to the layouts that were signed off. Figures are the flow's own
reports (``FLW-0161`` at placement, ``FLW-0182`` and ``FLW-0986`` after the
tree and at the end, on the flow's extraction) unless a line names a
sign-off run. Slack is setup at SS and hold at FF.

================ ============================================== ========= ========= ========= ============= ===========
run              what changed                                   placed    final     final     insertion,    GR
                                                                setup     setup     hold      D (ps)        overflow
================ ============================================== ========= ========= ========= ============= ===========
band-trial-1     release 1.4's RTL and outline, period 800 ps   +19.3     +13.3     +9.6      211.1 inside  0
band-route-7     the outline held to 11,250 um2 (below)         +19.3     +12.1     +8.9      210.8 inside  0
top-trial-1      release 1.4's RTL, period 800 ps               n/a       -31.0     +10.2     465.3, 158.6  0
top-trial-2      the trunk aimed at 330 ps (below)              n/a       +4.4      +10.9     502.9, 119.1  0
top-trial-3      the new ingress                                n/a       +25.0     +10.6     503.4, 117.3  0
top-route-10     the new ingress and readout                    +21.0     +25.4     +10.7     511.4, 103.7  0
================ ============================================== ========= ========= ========= ============= ===========

The partition
=============

The partition's RTL is release 1.4's. On release 1.4's layout at 0.800 ns
its lanes missed by 8.0 ps (``speed_1.rst``); laid out again with the period
at 800 ps the repairs close them, at +12.1 ps on the flow's extraction and
+43.2 ps in sign-off (band-signoff-8). The price is Vt: SLVT went from 4.7%
to 18.1% of the cells, on the lanes' final adders.

Synthesis for 0.800 ns gave 16,965 cells (16,763 before), and the outline,
sized from them, grew two rows to a die of 11,307 um2. The rehearsal
sign-off of that layout failed only its outline goal::

  FAIL  goals        1 of 2 items passed, 0 s
          fail die_area_um2: 11307 (at most 11250)

The outline script now takes whole rows off the core until the die fits the
goal (``--max-die-area 11250``). The die is release 1.4's again, 113.184 x
99.36 um, and utilization 54.8% (54.5% without the spares), which the plan
allows above 54%. Flop skew inside the partition rose from 18.7 to 26.7 ps
(budget 40 ps).

The top and its clock
=====================

top-trial-1 laid out release 1.4's top RTL at 0.800 ns on band-trial-1. It
ended at -31.0 ps, all on the ingress pins (``ig_valid`` to
``u_ingress.owed_q``, ``ig_ready_q``, ``beat_q``) and one readout path
(``ring_zero_q`` to ``g_ring[1].entry_q``, -22.0 ps). The new partition
holds 188 ps of tree inside, against 206 ps in release 1.4, and the trunk
still aimed the latest partition pin at 288 ps, which the extraction puts
about 20 ps earlier. The port registers came out at 436.4 ps and the
DSP-side widening D grew from 116.9 to 158.6 ps, 42 ps out of the ingress
pins' time. A port register's setup from the DSP's pins gains exactly what
its clock arrives later, and its hold to the DSP's outputs loses it, while
paths inside the block see no change: the trunk is common to every sink.

So the trunk now aims at 330 ps (``LPM_BAND_PIN_TARGET_PS``), which puts the
port registers near the 478 ps on which the plan's 0.800 ns budget rests. In
top-trial-2, with release 1.4's RTL, the port registers came at 476 ps, D at
119.1 ps, and the top ended at +4.4 ps. The ingress hold at FF stayed
positive (``ig_ready`` +57.7 ps), and the whole insertion at 502.9 ps.

top-trial-3 added the new ingress (``ig_valid`` and ``ig_sof`` into 13 and
12 one-bit flops through two or three cells): +25.0 ps, the worst path now a
DSP pin straight into E0. top-route-10 added the new readout: +25.4 ps, the
worst path ``ig_data[197]`` into ``u_ingress.e0_data_q[197]``, no readout
path among the ten worst. Its own checks: SLVT 6.6%, hold buffers 4.16%,
channels 10.37 to 10.80 um, global route without overflow. The port
registers' mean insertion is 490.8 ps (``constraints/lpm_top_insertion.tcl``,
``make update-insertion``).

Judged at placement (the plan's test before routing): the top's global
placement of top-route-10 reads +21.0 ps with ideal clocks and the
partition's +19.3 ps, both within 5% of the period.

Placement seeds
===============

``make -j3 seeds-top`` on top-route-10's floorplan: each seed's placement,
tree and global routes in a variant of its own (the flow's seed is 1).
Every seed ends global routing without overflow; release 1.4's seed 6 had
one M4 edge over. Slack here is at global route, before the repair after
detailed routing, so the fast corner's hold is not yet repaired.

====== ========= ========== =========== ========== ==========
seed   overflow  wire (um)  setup SS    hold SS    hold FF
====== ========= ========== =========== ========== ==========
1      0         564,445    +20.8 ps    +15.6 ps   -1.6 ps
2      0         551,735    +2.0 ps     +19.6 ps   +0.7 ps
3      0         569,457    +8.6 ps     +15.2 ps   -9.9 ps
4      0         544,308    +10.6 ps    -6.0 ps    -18.0 ps
5      0         555,754    +17.6 ps    +3.6 ps    -5.5 ps
6      0         556,832    +10.2 ps    -9.3 ps    -11.3 ps
7      0         549,815    +18.6 ps    +13.4 ps   -1.2 ps
====== ========= ========== =========== ========== ==========

The top's flops against the partitions
======================================

``make flat-clock`` on top-route-10 puts the top's flops 0.6 to 29.2 ps
after the partitions' mean flop arrival at SS, against the specification's
20 ps (16.9 ps at FF, within it). The whole domain spreads 39.1 ps against
100 ps. The top's tree is balanced on the partition's timing view, whose
clock tree path puts the partition's mean flop about 16 ps later than the
flat layout does (flow estimate 492.0 ps against 480.7 ps flat). The flow's
lead of the partition pins over the top's flops corrects such an offset.
Four layouts tried it (``make flat-clock`` at SS, then flat timing):

====================================== ======================= ============ ============
layout                                 top flops against mean  flat setup   flat hold FF
====================================== ======================= ============ ============
top-route-10: lead -9, trunk 330 ps    +0.6 to +29.2 ps        +35.05 ps    +8.93 ps
lead 8 ps, trunk 347 or 330 ps         -10.8 to +22.1 ps       +14.86 ps    +4.95 ps
lead 16 ps, trunk 347 ps               -19.9 to +27.5 ps       not run      not run
lead 22 ps, trunk 347 ps               -32.6 to +27.5 ps       not run      not run
lead -9 ps, late leaves trimmed        +0.6 to +31.7 ps        not run      not run
====================================== ======================= ============ ============

A larger lead moved the partition pins later but widened the top's flops on
both sides rather than moving them, and the best of them, 22.1 ps, cost the
flat layout 20 ps of setup and 4 ps of hold. A trim that gives a late
leaf a stronger buffer after routing reached the buffers' largest size
without moving the latest flops. The layout of release 1.5 is top-route-10,
and the miss stands in ``signoff/pending`` as ``flat_top_offset_ps``. The
split's purpose, hold across the levels, holds on the flat layout at +8.93 ps
at FF.
