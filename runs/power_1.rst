==================================================
Power breakdown before and after the recovery
==================================================

Where the power goes before and after the power recovery (Cessnock-LPM
architecture, section 12, Power recovery). Before is release 1.3
(band-release-1.3, top-release-1.3), whose six SRAM clock pins a partition
run free on clk_core. After is release 1.4 (band-signoff-7 on band-route-6,
top-signoff-8 on top-route-9), in which each of the six pins sits behind its
own ``lpm_clock_gate``, enabled by that port's access (specification,
Clock gating). The partition went from 40.629 to 23.667 mW against its goal
of 28.0 mW, and the top from 331.369 to 195.634 mW against 232 mW; the
estimate made before the change was 23.733 and 196.195 mW. Every power
figure here is an estimate at TT on the kit's typical-only SRAM views: the
Liberty of fakeram7_64x256, fakeram7_128x64 and fakeregfile_128x64 charges
a fixed energy an edge whatever the enables say, and sign-off books that
energy, with the fixed SRAM allowance of power.macro_mw, as
``macro_power_mw``, not as clock power. Gating lowers that energy only
because fewer edges reach the pins.

Release 1.5 at 1.25 GHz
=======================

Release 1.5 runs clk_core at 0.800 ns on new layouts of both levels
(band-signoff-8 on band-route-7, top-signoff-9 on top-route-10), with the
same workloads, corner and SRAM allowance. Sign-off's bench runs
``rounds`` and ``workload`` at 0.8 ns, so the same work takes fewer
nanoseconds and the dynamic power rises with the clock. The figures come
from ``scripts/power/groups_table.py`` on copies of the two runs'
``report.json``, instance tables, macro Liberty and activity, the same
files as for the columns below. They are estimates on the same
typical-only SRAM views.

=============================== =========== =========== =========== ============= ============= =============
figure (mW, TT, estimate)       lpm_band    lpm_band    lpm_band    lpm_top       lpm_top       lpm_top
                                1.3         1.4         1.5         1.3           1.4           1.5
=============================== =========== =========== =========== ============= ============= =============
power_mw                        40.629      23.667      25.014      331.369       195.634       206.863
internal                        26.005      9.116       10.065      4.308         4.259         4.615
switching                       4.087       4.012       4.385       2.000         2.012         2.108
leakage                         0.538       0.539       0.564       0.027         0.029         0.030
clock                           2.175       2.102       2.174       2.241         2.140         2.230
sequential                      5.331       5.328       5.958       3.245         3.247         3.583
combinational                   3.676       3.687       4.194       0.848         0.913         0.940
macro_power_mw                  29.446      12.550      12.687      325.034       189.334       200.110
top's own cells (instances.tsv) n/a         n/a         n/a         6.335         6.300         6.753
workload_ns                     11,476.906  11,476.906  10,751.200  94,034.794    94,034.794    88,153.600
power goal (limits)             28.0        28.0        28.0        232.0         232.0         232.0
=============================== =========== =========== =========== ============= ============= =============

The speed-grade plan (Cessnock-LPM architecture, section 13) estimated the
partition at (23.667 - 10) x 1.0667 + 10 = 24.578 mW at 1.25 GHz before any
speed work, and budgeted that work at 3 mW a partition and 4 mW of the
top's own cells (Design review, SG-2). The partition reads 25.014 mW, so
its speed work (18.1% SLVT against 4.7%, about 200 more cells) cost
0.436 mW. The top's own cells read 6.753 mW against 6.300 x 1.0667 =
6.720 mW, 0.033 mW above the scaled figure. The top is 8 x 25.014 +
6.753 = 206.863 mW against its goal of 232 mW, and the partition 25.014 mW
against 28.0 mW. The SRAM clock pins' gating carries over unchanged.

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
* band-signoff-7 and top-signoff-8 (``signoff run signoff/lpm_band.toml
  -j 6 --record`` on band-route-6, commit 2760525, and ``signoff run
  signoff/lpm_top.toml -j 8 --record`` on top-route-9, commit 3122351),
  both SIGNOFF PASS, not release runs. The same files as above, and the
  partition's final netlist of band-route-6, were copied from the working
  build in the same layout to a scratch folder (``A`` below). Their
  ``report.json`` are the ones that the runs wrote (same SHA-256).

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

and for the layouts after the recovery (``A`` the copies of band-signoff-7
and top-signoff-8; no duty log, since the duty runs are those above):

::

   python3 scripts/power/groups_table.py --band $A/lpm_band --top $A/lpm_top --band-limits signoff/lpm_band.limits.toml
   python3 scripts/power/sram_clock_table.py --band $A/lpm_band --top $A/lpm_top --netlist $A/lpm_band/lpm_band.v \
       --band-limits signoff/lpm_band.limits.toml --top-limits signoff/lpm_top.limits.toml
   python3 scripts/power/contributors_table.py $A/lpm_band --count 10
   python3 scripts/power/contributors_table.py $A/lpm_top --count 8

``sram_clock_table.py`` was changed to read the gated layout. It used to
take a pin's drivers as the buffer on its net and the one before it, which
on band-route-6 stops at the clock gate's output, and counted the run's
clock edges from the first pin's toggles, which behind a gate are the
port's accesses. It now follows each pin's path through the buffers named
``sram_clock*`` and the clock gates (``GCLK`` back to ``CLK``) up to the
tree, counts clock edges from the activity of the port ``clk_core``, and on
a layout whose pins sit behind gates prints the gates' and buffers' power
and each pin's measured power beside its free-running power, instead of
the gated estimate. On the copies of band-release-1.3 the changed script
prints the same tables as before (compared with ``diff``, without the duty
log).

Sign-off's workloads are the partition's bench run ``rounds`` (no
``[power] workload`` is set, and the partition's bench has no run named
workload) and the top's ``workload``. Both run clk_core at 0.854 ns, the
simulator's 1 ps step on 0.853333 ns.

Sign-off's groups
=================

``scripts/power/groups_table.py`` on both levels, before and after. The
before and after columns come from its two runs, set side by side; the
change is after less before, from the reports' unrounded figures. The goal
row is the max of each level's ``power_mw`` goal in its limits.

=============================== =========== =========== ======== ============= ============= ========
figure (mW, TT, estimate)       lpm_band    lpm_band    change   lpm_top       lpm_top       change
                                1.3         1.4                  1.3           1.4
=============================== =========== =========== ======== ============= ============= ========
power_mw                        40.629      23.667      -16.963  331.369       195.634       -135.735
internal                        26.005      9.116       -16.889  4.308         4.259         -0.048
switching                       4.087       4.012       -0.074   2.000         2.012         +0.012
leakage                         0.538       0.539       +0.000   0.027         0.029         +0.002
clock                           2.175       2.102       -0.073   2.241         2.140         -0.101
sequential                      5.331       5.328       -0.004   3.245         3.247         +0.002
combinational                   3.676       3.687       +0.011   0.848         0.913         +0.065
macro_power_mw                  29.446      12.550      -16.897  325.034       189.334       -135.700
SRAM allowance (power.macro_mw) 10.000      10.000               80.000        80.000
macro_power_mw less allowance   19.446      2.550       -16.897  245.034       109.334       -135.700
power_mw less allowance         30.629      13.667      -16.963  251.369       115.634       -135.735
partitions at their own run     n/a         n/a                  8 x 40.629    8 x 23.667
top's own cells (instances.tsv) n/a         n/a                  6.335         6.300         -0.035
workload run                    test=rounds test=rounds          test=workload test=workload
workload_ns                     11,476.906  11,476.906           94,034.794    94,034.794
power goal (limits)             28.0        28.0                 232.0         232.0
=============================== =========== =========== ======== ============= ============= ========

The partition lost 41.7% of its power and the top 41.0%. Of the
partition's 16.963 mW, 16.897 mW left ``macro_power_mw``, all of it the
SRAMs' internal power; the other 0.066 mW are the clock group's 0.073 mW
less 0.007 mW more in the sequential and combinational groups together
(next sections). The top's 135.735 mW are eight times the partition's
16.963 mW and 0.035 mW of its own cells. Both levels ran the same bench
runs for the same ``workload_ns``.

The tables of each run follow, as the script printed them. Before: the
allowance is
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

After, band-signoff-7 and top-signoff-8. The script's checks hold:
195.634 = 8 x 23.667 + 6.300 mW, the groups add up to ``power_mw`` at both
levels, and the partition's instance table with the 10.0 mW allowance gives
its ``power_mw``.

=============================== =========== =============
figure (mW, TT, estimate)       lpm_band    lpm_top
=============================== =========== =============
power_mw                        23.667      195.634
internal                        9.116       4.259
switching                       4.012       2.012
leakage                         0.539       0.029
clock                           2.102       2.140
sequential                      5.328       3.247
combinational                   3.687       0.913
macro_power_mw                  12.550      189.334
SRAM allowance (power.macro_mw) 10.000      80.000
macro_power_mw less allowance   2.550       109.334
power_mw less allowance         13.667      115.634
partitions at their own run     n/a         8 x 23.667
top's own cells (instances.tsv) n/a         6.300
workload run                    test=rounds test=workload
workload_ns                     11,476.906  94,034.794
=============================== =========== =============

::

   lpm_band/report.json:41:  "power_mw": 23.666756822085993,
   lpm_band/report.json:42:  "internal_power_mw": 9.11601816841486,
   lpm_band/report.json:43:  "switching_power_mw": 4.012136783735125,
   lpm_band/report.json:44:  "leakage_power_mw": 0.5386018806295906,
   lpm_band/report.json:45:  "clock_power_mw": 2.1022022904375604,
   lpm_band/report.json:46:  "sequential_power_mw": 5.32783578914664,
   lpm_band/report.json:47:  "combinational_power_mw": 3.6871867419443856,
   lpm_band/report.json:48:  "macro_power_mw": 12.54953200055752,
   lpm_band/report.json:50:  "workload_ns": 11476.906,
   lpm_top/report.json:44:  "power_mw": 195.6336843499981,
   lpm_top/report.json:45:  "internal_power_mw": 4.259192725089244,
   lpm_top/report.json:46:  "switching_power_mw": 2.011705372440817,
   lpm_top/report.json:47:  "leakage_power_mw": 0.028731701215928794,
   lpm_top/report.json:48:  "clock_power_mw": 2.1398896201123563,
   lpm_top/report.json:49:  "sequential_power_mw": 3.246975533959584,
   lpm_top/report.json:50:  "combinational_power_mw": 0.9127646192385943,
   lpm_top/report.json:51:  "macro_power_mw": 189.33405457668795,
   lpm_top/report.json:53:  "workload_ns": 94034.794,

   lpm_band report.json, verdict PASS, release False:
     power/annotated: 100 % (at least 95), of 74742 pins
     power/total: 23.67 mW on the run test=rounds, mode func, corner TT
     power/period/clk_core: the workload test=rounds runs clk_core at 0.854 ns, and the mode func signs it off at 0.85333 ns
     note: activity comes from a run without cell delays, so glitch power is left out
     note: the power of fakeregfile_128x64, fakeram7_64x256, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   lpm_top report.json, verdict PASS, release False:
     power/annotated: 100 % (at least 95), of 104528 pins
     power/total: 195.6 mW on the run test=workload, mode func, corner TT
     power/period/clk_core: the workload test=workload runs clk_core at 0.854 ns, and the mode func signs it off at 0.85333 ns
     power/period/clk_mgmt: the workload test=workload runs clk_mgmt at 5 ns, and the mode func signs it off at 5 ns
     note: activity comes from a run without cell delays, so glitch power is left out
     note: each lpm_band counts with the 23.67 mW of its own run

The six SRAM clock pins
=======================

Before and after side by side, from the script's runs on band-release-1.3
and band-signoff-7 (tables of each run below). Toggles are the pin's
transitions; behind a gate a pin pulses only in the cycles of its port's
access. Path is the buffers and, after, the clock gate between the tree and
the pin (their power is in the clock group). Share is of the run's
``power_mw``.

====================== ==== ============== ============== ======== ======== ===== ========= =========
instance               pin  toggles 1.3    toggles 1.4    pin 1.3  pin 1.4  share path 1.3  path 1.4
                            (1/ns)         (1/ns)         (mW)     (mW)     1.4   (mW)      (mW)
====================== ==== ============== ============== ======== ======== ===== ========= =========
g_lane[0].u_bank.u_ram wclk 2.3419         0.0084         3.150    0.011    0.0%  0.028     0.000
g_lane[0].u_bank.u_ram rclk 2.3419         0.0167         3.150    0.023    0.1%  0.027     0.001
g_lane[1].u_bank.u_ram wclk 2.3419         0.0084         3.150    0.011    0.0%  0.030     0.000
g_lane[1].u_bank.u_ram rclk 2.3419         0.0167         3.150    0.023    0.1%  0.030     0.001
u_capture_ram.u_ram    clk  2.3419         0.3011         3.150    0.405    1.7%  0.028     0.008
u_partner_ram.u_ram    clk  2.3419         1.1376         3.150    1.530    6.5%  0.027     0.011
six pins                                                  18.899   2.003    8.5%  0.170     0.022
====================== ==== ============== ============== ======== ======== ===== ========= =========

The six pins went from 18.899 mW, 46.5% of the partition, to 2.003 mW,
8.5%. Their paths, each a buffer pair before, are now a clock gate and a
pin buffer, and for the capture SRAM a feed buffer ahead of the gate:
0.022 mW in all, of which 0.005 mW are the six gates.

Before: ``scripts/power/sram_clock_table.py`` (band-release-1.3, final netlist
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

After: the same script on band-signoff-7 (final netlist of band-route-6).
The pin table and the check of each SRAM's internal power against the
instance table:

====================== ==== ================ ============== ============= ======== ===== ============
instance               pin  net              toggles (1/ns) pJ an edge    pin (mW) share drivers (mW)
====================== ==== ================ ============== ============= ======== ===== ============
g_lane[0].u_bank.u_ram wclk sram_clock_01416 0.0084         1.345 / 1.345 0.011    0.0%  0.000
g_lane[0].u_bank.u_ram rclk sram_clock_11418 0.0167         1.345 / 1.345 0.023    0.1%  0.001
g_lane[1].u_bank.u_ram wclk sram_clock_21420 0.0084         1.345 / 1.345 0.011    0.0%  0.000
g_lane[1].u_bank.u_ram rclk sram_clock_31422 0.0167         1.345 / 1.345 0.023    0.1%  0.001
u_capture_ram.u_ram    clk  sram_clock_41424 0.3011         1.345 / 1.345 0.405    1.7%  0.008
u_partner_ram.u_ram    clk  sram_clock_51426 1.1376         1.345 / 1.345 1.530    6.5%  0.011
six pins                                                                  2.003    8.5%  0.022
====================== ==== ================ ============== ============= ======== ===== ============

====================== ================== ============================ ============================= =============== =========================
instance               cell               internal, instances.tsv (mW) Liberty x activity, pins (mW) clock pins (mW) bus pins, not booked (mW)
====================== ================== ============================ ============================= =============== =========================
g_lane[0].u_bank.u_ram fakeregfile_128x64 0.0339                       0.0339                        0.0338          0.0018
g_lane[1].u_bank.u_ram fakeregfile_128x64 0.0339                       0.0339                        0.0338          0.0018
u_capture_ram.u_ram    fakeram7_64x256    0.4087                       0.4087                        0.4050          0.0086
u_partner_ram.u_ram    fakeram7_128x64    1.5457                       1.5457                        1.5301          0.0298
====================== ================== ============================ ============================= =============== =========================

The bus pins' energy, not booked, is the same 0.042 mW as before: the bus
pins toggle as they did. Each pin's path, from the pin up to the tree, with
the instance table's power (``sram_clock_*`` the pin buffers,
``sram_clock_feed_*`` the feed buffer of the capture SRAM's gate,
``*_gate.u_icg`` the gates):

=========================== =================================== ====== ============= ============== ==========
pin                         path instance                       cell   internal (mW) switching (mW) total (mW)
=========================== =================================== ====== ============= ============== ==========
g_lane[0].u_bank.u_ram wclk sram_clock_01417                    BUFx8  0.0000        0.0001         0.0001
g_lane[0].u_bank.u_ram wclk g_lane[0].u_bank.u_write_gate.u_icg ICGx1  0.0004        0.0000         0.0004
g_lane[0].u_bank.u_ram rclk sram_clock_11419                    BUFx6f 0.0000        0.0001         0.0001
g_lane[0].u_bank.u_ram rclk g_lane[0].u_bank.u_read_gate.u_icg  ICGx1  0.0004        0.0000         0.0004
g_lane[1].u_bank.u_ram wclk sram_clock_21421                    BUFx4  0.0000        0.0001         0.0001
g_lane[1].u_bank.u_ram wclk g_lane[1].u_bank.u_write_gate.u_icg ICGx1  0.0004        0.0000         0.0004
g_lane[1].u_bank.u_ram rclk sram_clock_31423                    BUFx4  0.0000        0.0001         0.0001
g_lane[1].u_bank.u_ram rclk g_lane[1].u_bank.u_read_gate.u_icg  ICGx1  0.0004        0.0000         0.0004
u_capture_ram.u_ram clk     sram_clock_41425                    BUFx12 0.0008        0.0019         0.0027
u_capture_ram.u_ram clk     u_capture_ram.u_gate.u_icg          ICGx1  0.0007        0.0001         0.0008
u_capture_ram.u_ram clk     sram_clock_feed_41426               BUFx4  0.0024        0.0024         0.0048
u_partner_ram.u_ram clk     sram_clock_51427                    BUFx6f 0.0017        0.0071         0.0088
u_partner_ram.u_ram clk     u_partner_ram.u_gate.u_icg          ICGx1  0.0014        0.0009         0.0024
gates                                                                                               0.0049
buffers                                                                                             0.0167
=========================== =================================== ====== ============= ============== ==========

A gate takes 0.4 uW when its port is idle almost always (the banks) and
2.4 uW at the partner buffer's 48.6%. Of the path cells, only the gates'
clock inputs and the capture gate's feed buffer (4.8 uW) see every clock
edge.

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

band-signoff-7's activity gives each enable the same high share to the
fourth decimal (column "high share" of section Measured after the
recovery), so the gated layout ran the same accesses.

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

Measured after the recovery
===========================

``scripts/power/sram_clock_table.py`` on band-signoff-7 and top-signoff-8.
Pin pulses are the pin's toggles over the run, halved; free-running is the
pin's power at clk_core's rate (2.3419 transitions a ns, from the port's
activity), that is the pin of release 1.3. The last table puts the pins'
saving back, as a check against release 1.3, not as a run.

====================== ==== ====== ========== =============== ========== ======== ================= ==========
instance               pin  enable high share cycles high     pin pulses pin (mW) free-running (mW) saved (mW)
====================== ==== ====== ========== =============== ========== ======== ================= ==========
g_lane[0].u_bank.u_ram wclk wen_in 0.3572%    48 of 13,439    48         0.011    3.150             3.139
g_lane[0].u_bank.u_ram rclk ren_in 0.7143%    96 of 13,439    96         0.023    3.150             3.127
g_lane[1].u_bank.u_ram wclk wen_in 0.3572%    48 of 13,439    48         0.011    3.150             3.139
g_lane[1].u_bank.u_ram rclk ren_in 0.7143%    96 of 13,439    96         0.023    3.150             3.127
u_capture_ram.u_ram    clk  ce_in  12.8581%   1,728 of 13,439 1,728      0.405    3.150             2.745
u_partner_ram.u_ram    clk  ce_in  48.5750%   6,528 of 13,439 6,528      1.530    3.150             1.620
six pins                                                                 2.003    18.899            16.897
====================== ==== ====== ========== =============== ========== ======== ================= ==========

========================= ======== ============================ =====
figure (mW, TT, estimate) this run pins free-running            goal
========================= ======== ============================ =====
lpm_band power_mw         23.667   40.563                       28.0
lpm_band macro_power_mw   12.550   29.446
lpm_top power_mw          195.634  8 x 40.563 + 6.300 = 330.807 232.0
========================= ======== ============================ =====

Each pin pulses in exactly the cycles in which its enable is high, so the
six pins take the estimate's 2.003 mW and save its 16.897 mW. The
estimate against the measure:

============================== ===================== ================= ==========
figure (mW, TT, estimate)      estimate, before      measured, after   difference
============================== ===================== ================= ==========
six SRAM clock pins            2.003                 2.003             0.000
lpm_band macro_power_mw        12.550                12.550            0.000
pin paths (buffers, gates)     0.170, not changed    0.022             -0.148
lpm_band clock group           2.175, not changed    2.102             -0.073
lpm_band power_mw              23.733                23.667            -0.066
top's own cells                6.335                 6.300             -0.035
lpm_top power_mw               196.195               195.634           -0.561
============================== ===================== ================= ==========

The estimate is from band-release-1.3 and top-release-1.3 (section
Estimate with each pin gated by its own access), the measure from
band-signoff-7 and top-signoff-8. The partition came out 0.066 mW below
the estimate. The pins' paths are 0.148 mW lower than the free-running
buffer pairs, since their buffers now switch only with the accesses, and
the rest of the clock group rose by 0.075 mW (``clkbuf_leaf*`` from 1.629
to 1.711 mW, next section); combinational logic rose by 0.011 mW. The top
is 0.561 mW below the estimate: eight times the partition's difference and
0.035 mW less of its own cells. The partition keeps 4.333 mW below its
goal of 28.0 mW and the top 36.366 mW below 232 mW.

Other contributors
==================

``scripts/power/contributors_table.py`` on each level's instance table,
before (band-release-1.3, top-release-1.3) and after (band-signoff-7,
top-signoff-8). The partition's groups side by side, from the script's two
runs, macro less the 10.0 mW allowance, the change from the unrounded
sums:

============= ============= ============= ============ ============ ========
group         instances 1.3 instances 1.4 summed 1.3   summed 1.4   change
                                          (mW)         (mW)         (mW)
============= ============= ============= ============ ============ ========
clock         281           286           2.175        2.102        -0.073
sequential    3,600         3,600         5.331        5.328        -0.004
combinational 47,828        47,691        3.676        3.687        +0.011
macro         4             4             19.446       2.550        -16.897
============= ============= ============= ============ ============ ========

After, the clock group holds the six SRAM gates and the capture gate's
feed buffer beside the tree; the combinational group has 355 fewer hold
buffers (``hold*``, 2,342 to 1,987) and 32 more ``rebuffer*`` cells. The
tables of release 1.3 follow, then those of release 1.4.

Before. Clock is the buffers named ``clkbuf*``, ``clkload*``, ``clock_trunk*`` and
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

After, band-signoff-7, the same script (share of the partition's
23.667 mW):

============= ========= =========== ================
group         instances summed (mW) report.json (mW)
============= ========= =========== ================
clock         286       2.102       2.102
sequential    3,600     5.328       5.328
combinational 47,691    3.687       3.687
macro         4         2.550       12.550
============= ========= =========== ================

============= ================ ========= ======== ========= ======= ========== =====
group         prefix           instances internal switching leakage total (mW) share
============= ================ ========= ======== ========= ======= ========== =====
combinational _N_              13,134    1.374    1.768     0.009   3.152      13.3%
sequential    g_lane[*].u_lane 1,706     2.542    0.396     0.005   2.943      12.4%
clock         clkbuf_leaf*     200       0.712    0.998     0.001   1.711      7.2%
sequential    u_own_stream     800       1.026    0.111     0.002   1.139      4.8%
sequential    u_partner_stream 544       0.962    0.111     0.001   1.074      4.5%
combinational rebuffer*        460       0.075    0.380     0.002   0.457      1.9%
clock         clkbuf*          49        0.171    0.166     0.000   0.338      1.4%
sequential    u_ctl            63        0.099    0.007     0.000   0.106      0.4%
combinational hold*            1,987     0.038    0.033     0.000   0.071      0.3%
clock         g_lane[*].u_lane 16        0.017    0.009     0.000   0.026      0.1%
============= ================ ========= ======== ========= ======= ========== =====

================================= ===== ========== =================== ====================
register                          flops total (mW) internal, uW a flop switching, uW a flop
================================= ===== ========== =================== ====================
u_own_stream.u_taps.taps_q[*]     512   1.010      1.77                0.20
u_partner_stream.u_taps.taps_q[*] 512   1.008      1.77                0.20
g_lane[*].u_lane.q_re_rows_q      264   0.463      1.57                0.18
g_lane[*].u_lane.q_im_rows_q      264   0.449      1.54                0.16
g_lane[*].u_lane.q_re_pair_q      132   0.236      1.59                0.20
g_lane[*].u_lane.q_im_pair_q      132   0.232      1.57                0.19
g_lane[*].u_lane.p2_im_rows_q     68    0.123      1.62                0.19
g_lane[*].u_lane.p1_im_rows_q     68    0.123      1.62                0.19
g_lane[*].u_lane.p1_re_rows_q     68    0.121      1.58                0.20
g_lane[*].u_lane.p2_re_rows_q     68    0.120      1.58                0.19
================================= ===== ========== =================== ====================

============= ========= ==========
unnamed cells instances total (mW)
============= ========= ==========
FAx1          3,216     1.225
AND2x2        2,095     0.535
INVx1         3,559     0.430
OR2x2         1,141     0.294
AO32x1        367       0.077
============= ========= ==========

The logic, the registers and the tree are within 0.1 mW of release 1.3's:
with the SRAMs' pins gated, the partition's largest contributors are now
the unnamed logic (3.152 mW), the lanes' registers (2.943 mW) and the
leaf buffers (1.711 mW), each larger than the four SRAMs' 2.550 mW above
the allowance. The prefix ``sram_clock*`` no longer ranks (0.022 mW with
the gates, section The six SRAM clock pins).

The top's own cells after, top-signoff-8 (share of its 195.634 mW; its
groups sum to sign-off's to 0.001 mW, macro being the partitions, whose
rows in the instance table are 0):

============= ============ ========= ======== ========= ======= ========== =====
group         prefix       instances internal switching leakage total (mW) share
============= ============ ========= ======== ========= ======= ========== =====
sequential    u_readout    4,278     1.672    0.108     0.002   1.781      0.9%
clock         clkbuf_leaf* 423       0.649    0.909     0.001   1.559      0.8%
clock         clkbuf*      94        0.204    0.328     0.000   0.533      0.3%
sequential    u_ingress    351       0.510    0.013     0.000   0.523      0.3%
combinational rebuffer*    5,188     0.085    0.332     0.014   0.431      0.2%
sequential    u_xbar       288       0.386    0.006     0.000   0.392      0.2%
combinational _N_          13,164    0.125    0.230     0.006   0.361      0.2%
sequential    u_seq        209       0.291    0.002     0.000   0.293      0.1%
============= ============ ========= ======== ========= ======= ========== =====

The top's own power moved by 0.035 mW. Its ring entries take 0.877 mW
(``u_readout.g_ring[*].entry_q[*]``, 2,048 flops, 0.39 uW a flop).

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

For the gated layout the test gained three cases: a partition whose pins
sit behind gates (the path with its gate and power, pulses, and the
free-running power at clk_core's rate), one in which only some pins do,
and an activity without the port ``clk_core``; 16 cases, passing. Reading
only the buffers' ``Y`` (the gate not followed) fails two of them, and
taking the free-running power from the pin's own toggles fails one. On the
copies of band-signoff-7, an ``activity.tcl`` without its ``clk_core`` line
stopped ``sram_clock_table.py`` with exit 1 (``no activity of the port
clk_core``), and a netlist in which ``u_partner_ram.u_gate.u_icg`` was
made a buffer stopped it with ``some SRAM clock pins sit behind a clock
gate and some do not``.
