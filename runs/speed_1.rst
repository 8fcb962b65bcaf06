=======================================================
speed-before: release 1.4's layouts timed at 0.800 ns
=======================================================

Before any change for the speed grade we timed the routed layouts of release
1.4 (band-route-6 and top-route-9, as the release build of commit 3ebc3d9
made them) with clk_core at 0.800 ns, without a new layout. Three runs:

* speed-before-band: sign-off ``--only slack,sdc,clocks`` of the partition,
  with ``constraints/lpm_band.sdc`` at a period of 800 ps (the port budgets
  are shares of it) and the partition's budgets in ``signoff/lpm_band.toml``
  at 0.320, 0.400, 0.520 and 0.480 ns.
* speed-before-top: the same for the top, with ``constraints/lpm_top.sdc``
  at 800 ps and the three crossing bounds of each top SDC at 800 ps. The
  partition is timed by its release 1.4 Liberty view.
* speed-before-flat: ``make flat-timing`` on both levels' netlists and the
  flow's extraction, func and shift at SS and FF.

Every other constraint was release 1.4's. ``scripts/flat/endpoint_classes.py``
sorts each endpoint with negative slack into the classes of the speed-grade
plan (sign-off's endpoint table ``timing/func/SS/sta.tsv``; the flat session
file's ``failing`` rows, which ``flat_timing.tcl`` now writes).

Setup at SS, func
=================

=============================== ======== ========= ========== ==========================================================
class                           failing  WNS (ps)  TNS (ps)   worst path
=============================== ======== ========= ========== ==========================================================
**speed-before-band**
lanes                           15       -8.0      -41.3      ``g_lane[0].u_lane.q_im_pair_q[1]`` to ``round_im_q[23]``
**speed-before-top**
DSP input to register           37       -41.1     -737.5     ``ig_valid`` to ``u_ingress.idle_count_q[1]``
readout and phase generator     42       -33.1     -532.1     ``u_readout.round_q[1]`` to ``u_readout.ds_a_q[15]``
**speed-before-flat**
DSP input to register           37       -31.5     -355.8     ``ig_valid`` to ``u_ingress.idle_count_q[1]``
lanes                           232      -14.4     -1,460.8   ``u_band6/g_lane[0].u_lane.q_im_pair_q[1]`` to ``round_im_q[23]``
readout and phase generator     65       -39.6     -1,028.5   ``u_readout.round_q[1]`` to ``u_readout.ds_a_q[15]``
=============================== ======== ========= ========== ==========================================================

Sign-off's lines::

  lpm_band  fail setup/func/SS: -0.008018 ns (at least 0), g_lane[0].u_lane.q_im_pair_q[1]$_DFF_P_/QN
            to g_lane[0].u_lane.round_im_q[23]$_DFF_P_/D; 15 of 7553 endpoints miss, by 0.04132 ns in all
  lpm_top   fail setup/func/SS: -0.041107 ns (at least 0), ig_valid to u_ingress.idle_count_q[1]$_SDFFE_PP0P_/D;
            79 of 15797 endpoints miss, by 1.27 ns in all
  lpm_top   fail min_period/func/SS: -0.019765 ns (at least 0), u_band0/clk_core; 8 of 8 endpoints miss

The top's ``min_period`` miss is the partition view's ``minimum_period`` arc
(819.8 ps), which the view writer takes from the partition's worst internal
path at 0.853333 ns. A partition laid out for 0.800 ns writes its own.

The classes with no failing endpoint, and their least slack at SS:

=============================== =============================================================================
class                           least setup slack at SS (run)
=============================== =============================================================================
register to DSP output          +70.8 ps, ``ig_ready`` (speed-before-top)
partition ports                 +3.4 ps, ``xi_valid`` to ``u_xbar_rx.count_q[7]`` (speed-before-band);
                                +31.0 ps, ``xo_data[8]`` (speed-before-band);
                                +66.3 ps across the levels, ``u_readout.ro_addr_q[4]`` to
                                ``u_band3/u_ro_port.addr_q[4]`` (speed-before-flat)
accumulate and banks            none under +25 ps
SRAM reads and writes           none under +25 ps
clock-gate enables              none under +25 ps
crossbar and spine              +77.0 ps across the levels, ``u_band4/u_xbar_tx.data_q[15]`` to
                                ``u_xbar.g_dest[7].data_q[15]`` (speed-before-flat)
scan lockup latches and rst_n   lockup latch +39.3 ps (``u_band1_scan_lockup``), top ``rst_n`` recovery
                                +739.9 ps, partition ``rst_n`` to ``u_ro_port.request_q`` +19.4 ps
=============================== =============================================================================

The DSP class breaks down as follows (speed-before-top, worst slack and
endpoints):

======================================================== ========== =========
path                                                      WNS (ps)   endpoints
======================================================== ========== =========
``ig_valid`` to ``u_ingress.idle_count_q``                 -41.1      16
``ig_sof`` to ``u_ingress.beat_q``                         -36.2      8
``ig_sof`` to ``u_ingress.state_q``                        -30.8      2
``ig_sof`` to ``frame_half_q``, ``event_half_q``           -28.9      2
``ig_sof`` to ``ig_ready_q``, ``e0_valid_q``               -25.3      2
``ig_sof``, ``ig_valid`` to the other one-bit flops        -21.9      7
``ig_data`` to ``u_ingress.e0_data_q`` (no logic)          +2.0       256
======================================================== ========== =========

So the wide logic behind the pins (the idle counter and the beat counter)
fails first, and the one-bit decisions fail by 15 to 31 ps. A pin that goes
straight into its flop keeps 2 ps: the budget is spent on the wire and
buffers from the west edge.

The readout's groups (speed-before-top, under 0 ps):

=========================================================== ========== =========
path                                                         WNS (ps)   endpoints
=========================================================== ========== =========
phase generator: ``round_q`` to ``ds_a_q``                    -33.1      3
phase generator: ``disp_copy_q`` to ``ds_b_q``                -19.5      3
phase generator: ``step_a_q`` to ``phi_q``                    -19.1      3
phase generator: ``ds_a_q`` to ``step_a_q``                   -11.9      3
phase generator: ``step_b_q`` to ``step_b_q``                 -8.8       3
fold adders: ``ro_in_q`` and ``fold_*_q`` to ``fold_*_q``     -28.9      18
grid ring: ``ring_carry_q``, ``ring_zero_q`` to ``entry_q``   -25.3      5
MAC: ``p3_*_q`` to ``m1_rows_q``                              -17.4      54
MAC: ``m1_rows_q``, ``m2_*_q`` to the next stage              -14.7      4
=========================================================== ========== =========

Hold and the other modes
========================

Nothing fails hold, and shift has wide margins (the period does not enter a
hold check):

======================= ============== ============== ================
run                     hold func FF   setup shift SS hold shift FF
======================= ============== ============== ================
speed-before-band       +9.1 ps        n/a            n/a
speed-before-top        +10.6 ps       n/a            n/a
speed-before-flat       +9.17 ps       +557.95 ps     +9.17 ps
======================= ============== ============== ================

What follows
============

* DSP input to register: the ingress RTL (design review SG-1). The idle
  counter, the beat counter and the error count move behind E0; the one-bit
  decisions keep ``ig_valid`` and ``ig_sof`` as late selects. The layout
  then places the one-bit flops at the pins.
* Readout and phase generator: the readout RTL. The phase generator's
  recurrence is computed a cycle ahead; the fold adders, the MAC and the grid
  ring are re-balanced between their registers, with the outputs unchanged
  cycle for cycle.
* Lanes: no RTL change. The partition misses by 8.0 ps on a layout repaired
  for 0.853333 ns. A trial layout of the unchanged partition at 0.800 ns
  (band-trial-1, below) ends at +13.3 ps on the flow's extraction.
* Every other class keeps its RTL.

band-trial-1
============

The release 1.4 partition RTL laid out again with ``constraints/lpm_band.sdc``
at 800 ps (a copy given to the flow as ``BAND_SDC``), everything else as in
release 1.4:

========================== ============================================
stage                      figure
========================== ============================================
global placement           worst slack +19.3 ps, utilization 52.2%
clock tree, after repair   setup +3.2 ps at SS, hold +10.0 ps
global route               setup +5.8 ps, overflow 0
final, flow's extraction   setup +13.3 ps at SS, hold +9.6 ps at FF
own checks                 SLVT 13.8%, hold buffers 5.30%, utilization 54.4%
========================== ============================================

SLVT rose from 4.7% (band-route-6) to 13.8%: the repair swaps Vt on the
lanes' final adders. Its power is judged with the new layouts.
