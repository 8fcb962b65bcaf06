========================================
Power breakdown before the recovery
========================================

Where release 1.3's power goes, as the "before" table of the power recovery
(Cessnock-LPM architecture, section 12, Power recovery). Every power figure
here is an estimate at TT on the kit's typical-only SRAM views: the Liberty of
fakeram7_64x256, fakeram7_128x64 and fakeregfile_128x64 charges a fixed
energy an edge whatever the enables say, and sign-off books that energy, with
the fixed SRAM allowance of power.macro_mw, as ``macro_power_mw``, not as
clock power.

Runs and inputs
===============

* band-release-1.3 and top-release-1.3: the release build of commit 109d95a
  from a fresh clone (``make signoff SIGNOFF_FLAGS=--release``, 2026-12-24
  15:38 to 17:16 UTC), both SIGNOFF PASS. Their ``report.json``,
  ``power/instances.tsv``, ``power/macro*.lib`` (the Liberty that the power
  run read: the kit's, with only the read arcs' timing type changed) and
  ``activity/activity.tcl`` were copied to ``build/power/rel13/``, with the
  partition's final netlist. The activity holds each pin's toggle rate and
  share of time high, so sign-off was not run again.
* duty-rounds and duty-workload, 2026-12-24: release 1.3's RTL and bench
  (the patched copy that top-release-1.3 built, equal to this branch's
  ``rtl/`` and ``tb/``) in Verilator, with ``sram_duty_count`` bound into
  every ``lpm_band`` (``scripts/power/sram_duty_sim.py``, runs ``rounds``
  of ``lpm_band_tb`` and ``workload`` of ``lpm_top_tb`` at
  ``+period_ns=0.853333``; both BENCH PASS).

The commands, from the repository's root (``C`` = ``build/power/rel13``,
``S`` = ``build/power/sim``, ``SRC`` the patched copy of top-release-1.3):

::

   python3 scripts/power/sram_duty_sim.py --src $SRC --level band --test rounds --out $S/band_rounds --jobs 2
   python3 scripts/power/sram_duty_sim.py --src $SRC --level top --test workload --out $S/top_workload --jobs 4
   python3 scripts/power/groups_table.py --band $C/lpm_band --top $C/lpm_top --band-limits signoff/lpm_band.limits.toml
   python3 scripts/power/sram_clock_table.py --band $C/lpm_band --top $C/lpm_top --netlist $C/lpm_band/lpm_band.v \
       --band-limits signoff/lpm_band.limits.toml --top-limits signoff/lpm_top.limits.toml \
       --duty-log $S/top_workload/workload.log
   python3 scripts/power/sram_duty.py $S/band_rounds/rounds.log $S/top_workload/workload.log
   python3 scripts/power/contributors_table.py $C/lpm_band --count 10
   python3 scripts/power/contributors_table.py $C/lpm_top --count 8

Sign-off's workloads are the partition's bench run ``rounds`` (no
``[power] workload`` is set, and the partition's bench has no run named
workload) and the top's ``workload``. Both run clk_core at 0.854 ns, the
simulator's 1 ps step on 0.853333 ns.

Sign-off's groups
=================

``scripts/power/groups_table.py`` on both levels. The allowance is
power.macro_mw of the partition's limits (2.0, 2.0 and 3.0 mW a cell) over
its four SRAMs: 10.0 mW. The top counts each partition at its own run's
40.629 mW, so its ``macro_power_mw`` is the eight partitions, and its own
cells are the 6.335 mW of its instance table; the script stops unless
331.369 = 8 x 40.629 + 6.335 mW and the groups add up to ``power_mw``.

=============================== =========== =============
figure (mW, TT, estimate)       lpm_band    lpm_top
=============================== =========== =============
power_mw                        40.629      331.369
internal                        26.005      4.308
switching                       4.087       2.000
leakage                         0.538       0.027
clock                           2.175       2.241
sequential                      5.331       3.245
combinational                   3.676       0.848
macro_power_mw                  29.446      325.034
SRAM allowance (power.macro_mw) 10.000      80.000
macro_power_mw less allowance   19.446      245.034
power_mw less allowance         30.629      251.369
partitions at their own run     n/a         8 x 40.629
top's own cells (instances.tsv) n/a         6.335
workload run                    test=rounds test=workload
workload_ns                     11,476.906  94,034.794
=============================== =========== =============

The report lines these come from:

::

   lpm_band/report.json:41:  "power_mw": 40.62928481968893,
   lpm_band/report.json:42:  "internal_power_mw": 26.004574797301633,
   lpm_band/report.json:43:  "switching_power_mw": 4.086505381507476,
   lpm_band/report.json:44:  "leakage_power_mw": 0.5382046893590486,
   lpm_band/report.json:45:  "clock_power_mw": 2.1750763509835735,
   lpm_band/report.json:46:  "sequential_power_mw": 5.331345065538784,
   lpm_band/report.json:47:  "combinational_power_mw": 3.676363990287225,
   lpm_band/report.json:48:  "macro_power_mw": 29.44649941287935,
   lpm_band/report.json:50:  "workload_ns": 11476.906,
   lpm_top/report.json:49:  "power_mw": 331.36893462624596,
   lpm_top/report.json:50:  "internal_power_mw": 4.307623906713128,
   lpm_top/report.json:51:  "switching_power_mw": 1.9998193336884778,
   lpm_top/report.json:52:  "leakage_power_mw": 0.02721287330864977,
   lpm_top/report.json:53:  "clock_power_mw": 2.2412583440427625,
   lpm_top/report.json:54:  "sequential_power_mw": 3.2451900345954465,
   lpm_top/report.json:55:  "combinational_power_mw": 0.848207690096416,
   lpm_top/report.json:56:  "macro_power_mw": 325.03427855751136,
   lpm_top/report.json:58:  "workload_ns": 94034.794,

   lpm_band report.json, verdict PASS, release True:
     power/annotated: 100 % (at least 95), of 75020 pins
     power/total: 40.63 mW on the run test=rounds, mode func, corner TT
     power/period/clk_core: the workload test=rounds runs clk_core at 0.854 ns, and the mode func signs it off at 0.85333 ns
     note: activity comes from a run without cell delays, so glitch power is left out
     note: the power of fakeregfile_128x64, fakeram7_64x256, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   lpm_top report.json, verdict PASS, release True:
     power/annotated: 100 % (at least 95), of 104431 pins
     power/total: 331.4 mW on the run test=workload, mode func, corner TT
     power/period/clk_core: the workload test=workload runs clk_core at 0.854 ns, and the mode func signs it off at 0.85333 ns
     power/period/clk_mgmt: the workload test=workload runs clk_mgmt at 5 ns, and the mode func signs it off at 5 ns
     note: activity comes from a run without cell delays, so glitch power is left out
     note: each lpm_band counts with the 40.63 mW of its own run

The six SRAM clock pins
=======================

``scripts/power/sram_clock_table.py`` (band-release-1.3, final netlist
``lpm_band.v``). A pin's power is its toggle rate times the Liberty energy:
1.345 pJ on each rising and each falling edge at every slew, so 2.69 pJ a
cycle and 3.150 mW a pin at clk_core. Each pin hangs on the free-running
clk_core through a pair of buffers of the flow's SRAM clock step
(``sram_clock_first_*`` and ``sram_clock_*``); their power is in the clock
group, in the last column. Share is of the partition's ``power_mw``.

====================== ==== ================ ============== ============= ======== ===== ============
instance               pin  net              toggles (1/ns) pJ an edge    pin (mW) share drivers (mW)
====================== ==== ================ ============== ============= ======== ===== ============
g_lane[0].u_bank.u_ram wclk sram_clock_01349 2.3419         1.345 / 1.345 3.150    7.8%  0.028
g_lane[0].u_bank.u_ram rclk sram_clock_11350 2.3419         1.345 / 1.345 3.150    7.8%  0.027
g_lane[1].u_bank.u_ram wclk sram_clock_21351 2.3419         1.345 / 1.345 3.150    7.8%  0.030
g_lane[1].u_bank.u_ram rclk sram_clock_31352 2.3419         1.345 / 1.345 3.150    7.8%  0.030
u_capture_ram.u_ram    clk  sram_clock_41353 2.3419         1.345 / 1.345 3.150    7.8%  0.028
u_partner_ram.u_ram    clk  sram_clock_51354 2.3419         1.345 / 1.345 3.150    7.8%  0.027
six pins                                                                  18.899   46.5% 0.170
====================== ==== ================ ============== ============= ======== ===== ============

The split per pin is checked against sign-off's instance table: Liberty
energy times activity over every pin of each SRAM must give its
``internal_w``, or the script stops. It does so only with the scalar pins:
sign-off's power books no energy for the bus pins (``addr_in``, ``wd_in``,
``waddr_in``, ...), whose Liberty states 0.013 pJ an edge; that is 0.042 mW
a partition, not booked, in the last column.

====================== ================== ============================ ============================= =============== =========================
instance               cell               internal, instances.tsv (mW) Liberty x activity, pins (mW) clock pins (mW) bus pins, not booked (mW)
====================== ================== ============================ ============================= =============== =========================
g_lane[0].u_bank.u_ram fakeregfile_128x64 6.3000                       6.3000                        6.2998          0.0018
g_lane[1].u_bank.u_ram fakeregfile_128x64 6.3000                       6.3000                        6.2998          0.0018
u_capture_ram.u_ram    fakeram7_64x256    3.1536                       3.1536                        3.1499          0.0086
u_partner_ram.u_ram    fakeram7_128x64    3.1655                       3.1655                        3.1499          0.0298
====================== ================== ============================ ============================= =============== =========================

The six pins are 18.899 mW, 46.5% of the partition's 40.629 mW and 97.2% of
its 19.446 mW of ``macro_power_mw`` less the allowance.

Access duty
===========

From sign-off's activity (the share of time each enable pin of the SRAM is
high, which in a run without delays is the share of clock edges; column
"high share" of the next section's table), and from the counter in the RTL
benches
(``scripts/power/sram_duty.py`` on the logs of duty-rounds and
duty-workload). The two agree to the edge on ``rounds``: 1,728, 6,528, 48
and 96 of 13,439 edges.

======== =========================================== ======= =================== =================== ================ ================ ================ ================
run      partition                                   cycles  u_capture_ram ce_in u_partner_ram ce_in g_lane[0] wen_in g_lane[0] ren_in g_lane[1] wen_in g_lane[1] ren_in
======== =========================================== ======= =================== =================== ================ ================ ================ ================
rounds   lpm_band_tb.dut                             13,439  1,728 = 12.858%     6,528 = 48.575%     48 = 0.357%      96 = 0.714%      48 = 0.357%      96 = 0.714%
workload lpm_top_tb.dut.u_band0 to u_band7 (8 alike) 110,111 13,545 = 12.301%    53,539 = 48.623%    393 = 0.357%     336 = 0.305%     393 = 0.357%     336 = 0.305%
======== =========================================== ======= =================== =================== ================ ================ ================ ================

The plan's review read the capture SRAM at 12.5% of cycles, the partner
buffer at 49.7% and each bank port at 0.4% (Cessnock-LPM design review of
the architecture, reachability under PR-3). Measured: capture 12.86% on
``rounds`` and 12.30% on ``workload``, partner 48.58% and 48.62%, bank
writes 0.357% on both, bank reads 0.714% on ``rounds`` (96 edges a bank,
the 192 bank reads that the bench's log checks) and 0.305% on ``workload``.
The review's figures hold within 1.2 points; the bank reads of ``rounds``
are twice its 0.4%, which moves the estimate below by 0.02 mW.

Estimate with each pin gated by its own access
==============================================

``scripts/power/sram_clock_table.py`` (same run). Gated, a pin takes only the
edges of the cycles with access: its power times its duty on ``rounds``. The
last two columns give the same on the top's ``workload`` (duty-workload),
which sign-off does not use for the partitions.

====================== ==== ====== ========== =============== ======== ========== ========== ============== ================
instance               pin  enable high share cycles high     now (mW) gated (mW) saved (mW) duty, workload gated at it (mW)
====================== ==== ====== ========== =============== ======== ========== ========== ============== ================
g_lane[0].u_bank.u_ram wclk wen_in 0.3572%    48 of 13,439    3.150    0.011      3.139      0.3569%        0.011
g_lane[0].u_bank.u_ram rclk ren_in 0.7143%    96 of 13,439    3.150    0.023      3.127      0.3051%        0.010
g_lane[1].u_bank.u_ram wclk wen_in 0.3572%    48 of 13,439    3.150    0.011      3.139      0.3569%        0.011
g_lane[1].u_bank.u_ram rclk ren_in 0.7143%    96 of 13,439    3.150    0.023      3.127      0.3051%        0.010
u_capture_ram.u_ram    clk  ce_in  12.8581%   1,728 of 13,439 3.150    0.405      2.745      12.3012%       0.387
u_partner_ram.u_ram    clk  ce_in  48.5750%   6,528 of 13,439 3.150    1.530      1.620      48.6228%       1.532
six pins                                                      18.899   2.003      16.897                    1.961
====================== ==== ====== ========== =============== ======== ========== ========== ============== ================

========================= =========== ============================ =====
figure (mW, TT, estimate) release 1.3 pins gated                   goal
========================= =========== ============================ =====
lpm_band power_mw         40.629      23.733                       28.0
lpm_band macro_power_mw   29.446      12.550
lpm_top power_mw          331.369     8 x 23.733 + 6.335 = 196.195 232.0
========================= =========== ============================ =====

By this estimate the partition reaches 23.733 mW against the goal of
28.0 mW and the top 196.195 mW against 232 mW, as the review's 23.7 and
196 mW. Not counted: the gates' and their buffers' own power, the enable
nets feeding them, any change of the 0.170 mW of the present driver pairs,
and glitches (sign-off's activity has none).

Other contributors
==================

``scripts/power/contributors_table.py`` on each level's instance table.
Clock is the buffers named ``clkbuf*``, ``clkload*``, ``clock_trunk*`` and
``sram_clock*`` with the clock gates, sequential the flops and latches,
macro the SRAMs (the instance table has no allowance); so split, the sums
equal sign-off's groups at both levels to 0.001 mW, macro less the 10.0 mW
allowance:

============= ========= =========== ================
group         instances summed (mW) report.json (mW)
============= ========= =========== ================
clock         281       2.175       2.175
sequential    3,600     5.331       5.331
combinational 47,828    3.676       3.676
macro         4         19.446      29.446
============= ========= =========== ================

Partition, the largest prefixes outside macro (``_N_`` is synthesis's
unnamed logic; ``g_lane[*]`` folds both lanes), the largest registers, and
the unnamed logic by cell. Share is of the partition's ``power_mw``.

============= ================ ========= ======== ========= ======= ========== =====
group         prefix           instances internal switching leakage total (mW) share
============= ================ ========= ======== ========= ======= ========== =====
combinational _N_              13,054    1.364    1.756     0.008   3.128      7.7%
sequential    g_lane[*].u_lane 1,706     2.543    0.404     0.005   2.952      7.3%
clock         clkbuf_leaf*     196       0.644    0.985     0.001   1.629      4.0%
sequential    u_own_stream     800       1.027    0.108     0.002   1.137      2.8%
sequential    u_partner_stream 544       0.961    0.107     0.001   1.070      2.6%
combinational rebuffer*        428       0.083    0.380     0.003   0.466      1.1%
clock         clkbuf*          49        0.168    0.175     0.000   0.343      0.8%
clock         sram_clock*      6         0.049    0.087     0.000   0.136      0.3%
sequential    u_ctl            63        0.099    0.008     0.000   0.107      0.3%
combinational hold*            2,342     0.041    0.034     0.000   0.075      0.2%
============= ================ ========= ======== ========= ======= ========== =====

================================= ===== ========== =================== ====================
register                          flops total (mW) internal, uW a flop switching, uW a flop
================================= ===== ========== =================== ====================
u_own_stream.u_taps.taps_q[*]     512   1.008      1.77                0.19
u_partner_stream.u_taps.taps_q[*] 512   1.004      1.77                0.19
g_lane[*].u_lane.q_re_rows_q      264   0.462      1.57                0.18
g_lane[*].u_lane.q_im_rows_q      264   0.450      1.54                0.16
g_lane[*].u_lane.q_im_pair_q      132   0.235      1.57                0.21
g_lane[*].u_lane.q_re_pair_q      132   0.235      1.59                0.19
g_lane[*].u_lane.p2_im_rows_q     68    0.125      1.62                0.22
g_lane[*].u_lane.p1_im_rows_q     68    0.125      1.62                0.21
g_lane[*].u_lane.p1_re_rows_q     68    0.121      1.58                0.20
g_lane[*].u_lane.p2_re_rows_q     68    0.119      1.58                0.17
================================= ===== ========== =================== ====================

============= ========= ==========
unnamed cells instances total (mW)
============= ========= ==========
FAx1          3,224     1.225
AND2x2        2,085     0.531
INVx1         3,515     0.427
OR2x2         1,102     0.283
AO32x1        344       0.071
============= ========= ==========

The largest registers, on the free-running clk_core, take 1.5 to 1.8 uW of
internal power a flop against about 0.2 uW of switching. The top's ring
entries, behind clock gates, take 0.39 uW a flop (the same script's
register table of the top: ``u_readout.g_ring[*].entry_q[*]``, 2,048 flops,
0.871 mW). The top's own cells, share of its ``power_mw``:

============= ============ ========= ======== ========= ======= ========== =====
group         prefix       instances internal switching leakage total (mW) share
============= ============ ========= ======== ========= ======= ========== =====
sequential    u_readout    4,278     1.676    0.101     0.002   1.779      0.5%
clock         clkbuf_leaf* 415       0.644    0.907     0.001   1.553      0.5%
clock         clkbuf*      99        0.278    0.374     0.000   0.652      0.2%
sequential    u_ingress    351       0.510    0.009     0.000   0.519      0.2%
combinational rebuffer*    5,557     0.075    0.310     0.014   0.399      0.1%
sequential    u_xbar       288       0.387    0.007     0.000   0.394      0.1%
combinational _N_          13,223    0.124    0.228     0.007   0.358      0.1%
sequential    u_seq        209       0.292    0.002     0.000   0.295      0.1%
============= ============ ========= ======== ========= ======= ========== =====

Checks seen to fail
===================

The readers stop on a missing file and on a line they cannot parse. A copy
of band-release-1.3's ``instances.tsv`` cut at 2,000,000 bytes stopped
``groups_table.py`` and ``sram_clock_table.py`` with exit 1 at
``instances.tsv:34278: unparsed line``, and a copy of ``activity.tcl`` cut
at 3,000,000 bytes stopped ``sram_clock_table.py`` at
``activity.tcl:52322: unparsed line``. A copy cut at the end of line
51,000 parses, and stopped ``groups_table.py`` because its instances and
the allowance gave 39.555 mW against the report's 40.629 mW.
``tests/checks/test_power_tables.py`` builds small sign-off outputs itself
and checks the tables, an instance table cut within and at the end of a
line, a missing report, figures that do not add up, SRAM internal power 1%
off its Liberty, an unknown activity line, slew-dependent Liberty energy
and a bad or failed duty log (13 cases, passing; changing the gated
estimate to the ungated share, or booking the bus pins, fails one).
