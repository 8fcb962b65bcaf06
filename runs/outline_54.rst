===========
54% outline
===========

Runs band-route-3, band-signoff-3 and top-signoff-2. The top's back end of
the same outline, top-route-3, has its own record (``top_route_3.rst``).

The first signed-off partition (band-route-2) filled 52.3% of its core,
with 5,578.8 um2 of placed cells and SRAMs in a core of 10,669.8 um2. Its
die was 11,582.1 um2 (band-signoff-2), over the outline goal of 11,250 um2.
We sized the partition again for 54% and built both levels' layouts
again, the flow at 6 threads.

Outline
=======

``scripts/flow/outline.py`` sizes the core from the synthesized netlist. The
make include ``tools/tools.mk`` now gives it a growth share of 0.12 in place of
the estimated 0.18. The 12% is the growth measured on band-route-2, with
3,099.8 um2 of placed cells against 2,769.9 um2 after the scan swap. The
planned cell area is then 3,102.3 um2, and with the SRAMs' 2,479.0 um2 at 54%
the core comes to 108.864 x 95.04 um (10,346.4 um2) in a die of
113.184 x 99.36 um (11,246.0 um2). The script writes these figures to
``build/lpm_band/outline.json``.

The options ``--strap-pitch 5.4`` and ``--width-phase 0.864`` keep the core
width at 0.864 um modulo the pitch of the core's vertical straps, as on the
first layout. The two banks sit at the core's east edge, so the width sets
where their M4 pins fall between the straps. A core 1.5 um narrower put bank
Y's pins 1.3 um from a strap's via stack, and detailed routing left 327
violations there. That figure comes from the message of commit b45e7c1 and
the comment in ``tools/tools.mk``, since the log of that build was not kept.

The partition's final stage (band-route-3) holds 3,114.9 um2 of placed
cells, with tree, repair and taps, against the planned 3,102.3 um2.
Utilization is 54.1%, global routing ends with no overflow and detailed
routing is clean. At the final stage setup is +9.9 ps at SS and hold +9.7 ps
at FF, with 5.79% of the cell area in hold buffers and 4.5% SLVT cells. The
top's die follows from the partition's. It is 486.216 x 240.3 um
(116,837.7 um2) against the goal of 118,000 um2, with channels of 10.37 to
10.80 um (top-route-3).

Chain ends and the top's func figure
====================================

In top-signoff-1 the worst func setup at SS was 0.0 ps, from
``u_readout.result_q[18][0]`` to ``u_band0_scan_lockup/D``. Each chain's top
part ended on the serpentine's last flop, up to 200 um from the partition's
``scan_in``. Its data reached the lockup latch after the latch opened, so the
latch borrowed, on a path into a ``scan_in`` that carries no data in func.

Each top chain now ends on the bit of ``u_seq.port_round_q`` that drives
its own partition alone (``flow/lpm_top/scan_chains.tcl``). The port register
placement (``flow/lpm_top/port_registers.tcl``) holds that register beside
the partition's pins. In top-route-3 the pins that it drives lie 0.2 um from
``scan_in`` in all eight partitions. Both hooks now trace the partitions'
input registers with ``flow/lpm_top/partition_inputs.tcl``.
The latch's data arrives before it opens.

In top-signoff-2 the worst func setup at SS is +13.2 ps at a port endpoint,
``ig_data[220]`` to ``u_ingress.e0_data_q[220]/D``. The lockup latch paths
lead at TT and FF, from ``u_seq.port_round_q[15]`` to
``u_band5_scan_lockup/D``, with +137.7 ps and +194.8 ps. Flat timing of both
levels on the same layouts (``make flat-timing``) reads +5.0 ps of func setup
at SS, from ``u_readout.round_q[1]`` to ``u_readout.ds_a_q[15]``, hold
+29.5 ps at SS and +9.7 ps at FF.

Before and after
================

==================================== ============================ ============================
figure                               first outline                54% outline
==================================== ============================ ============================
growth share                         0.18 (estimate)              0.12 (band-route-2)
partition core                       108.864 x 98.01 um           108.864 x 95.04 um
partition core area                  10,669.8 um2                 10,346.4 um2
partition die area                   11,582.1 um2                 11,246.0 um2
partition utilization                52.3% (band-route-2)         54.1% (band-signoff-3)
partition setup SS / hold FF         +33.8 / +8.7 ps              +20.2 / +9.0 ps
partition drop VDD / VSS             0.40% / 0.48%                0.508% / 0.479%
partition power                      40.5 mW                      40.6 mW
top die area                         119,726 um2                  116,837.7 um2
top func setup SS                    0.0 ps, lockup latch         +13.2 ps, port endpoint
top hold FF                          +9.4 ps                      +10.4 ps
top drop VDD / VSS                   0.39% / 0.42%                0.72% / 0.56%
top power                            330.4 mW                     331.0 mW
insertion at the port registers, SS  486.1 ps                     476.9 ps
==================================== ============================ ============================

The first outline's figures are from band-signoff-2 and top-signoff-1, the
new ones from band-signoff-3 and top-signoff-2 (``signoff run ... -j 10
--record`` on the layouts of commit a8b1d89), unless the row names another
run. The insertion is the value of ``constraints/lpm_top_insertion.tcl``
before and after that commit. Both drops are under the 2% limit. The
partition's 0.508% of VDD is over the plan's 0.5% share, a pending row of
our own summed drop check.

Sign-off passed 30 checks of the partition and 31 of the top, the die area
goals among them. Not applicable were frozen, antenna, levels and record
(partition) and frozen, antenna and record (top). The ``record`` check wrote
the new figures to ``runs/signoff.csv``.

Report lines
============

Flow logs of band-route-3 and top-route-3:

.. code-block:: text

   [INFO FLW-0182] stage 6_final.odb: setup 9.9 ps at slow, hold 9.7 ps, shift hold 9.7 ps; nominal insertion 235.7 ps, flop skew 19.3 ps
   [INFO FLW-0903] partition 113.184 x 99.360 um, channel 10.800 um, spine 40.500 um
   [INFO FLW-0904] die 486.216 x 240.300 um, aspect 2.02
   [INFO FLW-0953] scan chain into u_band0 ends on u_seq.port_round_q\[0\]$_SDFFE_PP0P_, whose pins are 0.2 um from scan_in
   [INFO FLW-0953] scan chain into u_band7 ends on u_seq.port_round_q\[21\]$_SDFFE_PP0P_, whose pins are 0.2 um from scan_in

Sign-off items of band-signoff-3 and top-signoff-2 (``report.json``):

.. code-block:: text

   PASS  goals/die_area_um2: 11246 (at most 11250)
   PASS  slack/setup/func/SS: 0.020151 ns (at least 0), rst_n to u_cap_wr.valid_q$_SDFF_PP0_/D
   PASS  slack/hold/func/FF: 0.009044 ns (at least 0), u_acc_wr.offset_q[3]$_SDFFE_PP0P_/QN to g_lane[1].u_bank.u_ram/waddr_in[3]
   PASS  goals/die_area_um2: 1.1684e+05 (at most 1.18e+05)
   PASS  slack/setup/func/SS: 0.013217 ns (at least 0), ig_data[220] to u_ingress.e0_data_q[220]$_DFF_P_/D
   PASS  slack/setup/func/TT: 0.13774 ns (at least 0), u_seq.port_round_q[15]$_SDFFE_PP0P_/QN to u_band5_scan_lockup/D
   PASS  slack/hold/func/FF: 0.010388 ns (at least 0), u_mgmt_if.rdata_q[13]$_DFFE_PP_/QN to u_mgmt_if.reg_ack_q$_SDFFE_PP0P_/SI
