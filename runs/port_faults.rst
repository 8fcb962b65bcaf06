=================================================================
port-faults: three faults at the top's ports, and the new layout
=================================================================

Release 1.5's top showed three faults at its ports. All three were in
``rtl/top``; the partition was not involved. The mend changed the top's
netlist, so the top was laid out again (top-route-11) on the partition of
release 1.5 (band-route-7, unchanged, SHA-256 of its DEF
``1e654ab76de037b8...`` in the rebuild).

The faults
==========

===================== ===================================================== ====================================================
fault                 cause                                                 mend
===================== ===================================================== ====================================================
GRID read in a pass   ``result_q`` moves down one entry at each of the      a 5-bit count of the pass's writes
                      pass's 32 writes, and ``grid_rdata`` read entry       (``result_turn_q``); the read takes entry
                      ``grid_index``: after ``m`` writes that is point      ``grid_index - m`` (mod 32)
                      ``j + m`` (old) or ``j + m - 32`` (new)
busy after a stop     at the barrier B that ends round 7 the sequencer      ``seq_busy`` also counts ``ro_start_q``
                      goes idle and frees the half, while the readout
                      turns active only at B+1: ``STATUS.busy`` read 0
                      for one cycle
ig_ready at reset     the assertion reached the ingress only through the    the core synchronizer's output (``assert_rst_n``)
                      reset pipeline, so ``ig_ready`` and ``snap_req``      forces the next values of ``ig_ready_q`` and
                      dropped at the third core edge after ``rst_n`` fell   ``snap_req_q`` low, ahead of ``ingress_pin_sel``
===================== ===================================================== ====================================================

The port bench (``make sim-ports``, ``tests/ports``) has one run for each.
On the RTL before the mend (``make sim-ports-before``) each fails::

  grid_publish  ERROR cycle 109895: GRID[13] read during publish 3 returned fa4359f3, neither its old fccee0ed nor its new f85b8287
  busy_stop     ERROR cycle 80220: SNAP_COUNT reads 0 in core cycle 80195, after STATUS.busy read 0 in cycle 80158
  reset_assert  ERROR cycle 294: ig_ready 1 after edge 1 after rst_n fell

On the mended RTL all three pass, and so do the locked bench's eleven runs
of the top at 0.800 ns (35,025 cycles a snapshot, as before) and
``make sim-overrun-check``. The lock-step tests now drive
``assert_rst_n`` as the top does and read release 1.4's result bank at the
turned index (Verification, section Lock-step tests); ``make
lockstep-unmended`` shows each bench failing on its unit with the mend
undone.

The top's layout
================

Figures are the flow's final report on its own extraction: setup at SS,
hold at FF, D the DSP-side widening at SS.

============= ============================================== ========= ========= ========= =============== ==========
run           what changed                                   setup     hold FF   D         latest          GR
                                                                                           partition pin   overflow
============= ============================================== ========= ========= ========= =============== ==========
top-route-10  release 1.5, rebuilt from commit 7ef8963       +25.4     +10.7     103.7     320.9 (trunk)   0
top-trial-4   mended RTL                                     +2.8      +10.7     132.3     303.2 (trunk)   0
top-trial-5   trunk of up to six buffers                     +6.4      +10.3     103.6     327.4 (trunk)   0
top-route-11  ingress hold buffers made weaker after routing +19.3     +10.3     103.6     327.4 (trunk)   0
============= ============================================== ========= ========= ========= =============== ==========

top-trial-4. The tree builder branched at its root buffer this time and
reached the partition pins at 205 to 216 ps, against 236 to 238 ps for
release 1.5's netlist. The trunk, capped at four buffers, could bring the
latest pin only to 303.2 ps on the estimates (4 BUFx4) against its 330 ps
target, the next choice passing it. The port registers came 20 ps early, D
grew from 103.7 to 132.3 ps, and the ingress pins kept only +2.8 ps::

  [INFO FLW-0994] clock: trunk clk_core with 4 BUFx4_ASAP7_75t_L, latest partition pin from 216.5 to 303.2 ps against 330.0

top-trial-5 allows six buffers (``flow/lpm_top/cts_repair.tcl``): 6 BUFx8,
327.4 ps, D back at 103.6 ps. The worst path was still an ``ig_data`` pin
into E0, now at +6.4 ps: ``ig_data[3]`` passes an input buffer and three
hold buffers (HB1, HB3, HB3, HB1, about 240 ps at SS) against about 248 ps
that the DSP's 340 ps and D leave. Release 1.5 had HB3, HB2 and HB1 there
(225 ps). These buffers come from the hold repair after the tree, on
estimates; on the extraction the ``ig_data`` ports kept 18.6 to 50 ps of
hold at FF, so most of that padding was not needed.

top-route-11 adds a step to the repair after routing
(``route_hold_trim`` in ``flow/lpm_top/route_repair.tcl``): while an
``ig_data`` port's setup at SS is under 30 ps, each hold buffer of its chain
takes the next weaker HB cell, as long as the port's hold at FF stays at
15 ps or more. It changed 108 buffers; setup rose to +19.3 ps
(``ig_data[241]``), and hold at FF stayed +10.3 ps (not on these ports).
The ``ig_data`` ports keep 18.6 to 50 ps of hold at FF, and the ports
whose next step would take them under 15 ps stop there, which is why the
setup did not reach 30 ps. ``ig_valid`` and ``ig_sof`` keep +29.4 and
+54.7 ps of setup.

Sign-off and own checks
=======================

top-signoff-11 (``signoff run signoff/lpm_top.toml -j 8 --record``, on
top-route-11) passed 31 checks, ``faults`` with 8 of 8 (the flat timing
fault ``flat_timing_slow_cells`` among them). band-signoff-9 judged the
unchanged partition with the figures of band-signoff-8. Excerpt
``signoff/lpm_top.txt``::

  PASS  slack/setup/func/SS: 0.025067 ns (at least 0), ig_data[240] to u_ingress.e0_data_q[240]$_DFF_P_/D
  PASS  slack/hold/func/FF: 0.009526 ns (at least 0), u_bcast.e1_data_q[232]$_DFF_P_/QN to u_bcast.e1_data_q[249]$_DFF_P_/SI
  PASS  goals/power_mw: 206.98 (at most 232)
  SIGNOFF PASS lpm_top: 31 passed; not applicable: frozen, antenna, record

Sign-off's own extraction puts the worst ``ig_data`` path at +25.1 ps,
5.8 ps above the flow's +19.3 ps, and the ``ig_data`` inputs' hold at FF
at +13.9 ps (``ig_data[174]``), under the 15 ps that the trim kept on the
flow's extraction. ``ig_valid`` and ``ig_sof`` keep +26.1 ps of setup at
SS (``ig_valid`` to ``u_ingress.snap_req_q``), against +43.2 ps in
top-signoff-9; the pins still reach the one-bit registers through the
select alone, and the reset term enters the next values ahead of it.

==================================== ======================= ======================= ==========================
figure                               top-route-10            top-route-11            from
==================================== ======================= ======================= ==========================
setup at SS, sign-off                +24.9 ps                +25.1 ps                top-signoff-9 / -11
hold at FF, sign-off                 +9.5 ps                 +9.5 ps                 top-signoff-9 / -11
power on the workload                206.86 mW               206.98 mW               top-signoff-9 / -11
flat setup SS / hold FF              +35.05 / +8.93 ps       +28.97 / +8.93 ps       ``make flat-timing``
flat setup at 0.853333 ns            +78.41 ps               +82.30 ps               ``make flat-timing-base-grade``
insertion SS / FF                    509.9 / 296.6 ps        510.7 / 306.5 ps        ``make flat-clock``
skew SS / FF                         39.1 / 26.8 ps          34.2 / 30.7 ps          ``make flat-clock``
top flops against partitions, SS     +0.6 to +29.2 ps        -4.0 to +21.3 ps        ``make flat-clock``
partition clock pins, SS             297.0 to 299.2 ps       304.6 to 312.5 ps       ``make flat-clock``
hold buffers, top                    4.16%                   3.83%                   ``make reports``
SLVT, top                            6.6%                    5.4%                    ``make reports``
IR summed VDD / VSS                  0.342 / 0.367%          0.342 / 0.367%          ``make ir-sum``
==================================== ======================= ======================= ==========================

The top's flops still lie over the plan's 20 ps after the partitions' mean
at SS (``flat_top_offset_ps`` in ``signoff/pending``), by 1.3 ps now. The
flow balances them on the partition's timing view, whose mean flop
arrival (499.3 ps) is 11.3 ps later than the flat layout's (488.0 ps).

The top's ECO trial ``eco/top_inv_clone`` names cells of top-route-10's
netlist, which the new synthesis named otherwise; it runs at commit
7ef8963 and was not run on top-route-11.
