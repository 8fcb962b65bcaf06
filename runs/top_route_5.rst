============
top-route-5
============

Fifth back end of ``lpm_top``, on the partition of band-route-4, and its
sign-off top-signoff-4 on commit b4cefee. The top was placed again so that
its global routes end with no gcell edge over the derated capacity; the
partition, its views and the top's synthesis are unchanged.

Cause
=====

top-route-4 ended global routing with 7 edges a track over the derated
capacity (the platform's 25% on M2 to M7), none short of real tracks. We
read the router's guides (``route.guide``) across the spine, on M2, M4 and
M6, with ``scripts/flow/route_demand.py``. On top-route-4 the line at
x = 172 um is crossed by 1,632 guides, against about 680 at x = 100 um:

::

    crossings: max 1632 at x = 172 um, mean 882, 95th percentile 1325
    gcells: max 34 guides, 99th percentile 26

We then traced the driver of every net that crosses a few such lines, back
through buffers (a query of the routed database, not kept in the project).
At x = 172 um the partitions' outputs gave 616 crossings, where the 256 bits
of the crossbar's source bus need 256. Two structures made the rest:

* The crossbar muxes. Each destination's 8:1 mux shares its eight source
  nets with the seven others, so the placer pulled the muxes of all eight
  destinations to column 2, and their outputs ran back along the spine to
  the rotator registers, which are held beside each partition's pins. Bit
  5 of ``u_band1`` and bit 5 of ``u_band6``, the two that we traced, each
  drove eight mux cells (``AO222x2`` and ``AO332x1``), one a destination,
  all between x = 164.6 and 182.1 um.
* The readout chain. Synthesis builds each of the 64 bits as one OR of the
  north row, one of the south row and one of the two, all beside
  ``u_readout.ro_in_q``, so each partition's ``ro_data`` bit ran there on
  its own wire. On the placement with the muxes at their taps (second row
  of the table below) these gave 270 crossings at x = 290 um, where a chain
  needs 64.

The map of guides a gcell (``runs/images/top_route_4_demand.png``) shows
the crowding at column 2 and the buses in bands of rows. Once the muxes
stood at their taps, the map showed three bands, along both edges of the
spine and along its middle, beside the held registers, with nearly empty
rows between them.

Fixes
=====

Each was judged at global route over placement seeds 1 to 4 (seed 1 is the
flow's), by the number of edges over the derated capacity:

=================================================== ====== ====== ====== ======
placement                                           seed 1 seed 2 seed 3 seed 4
=================================================== ====== ====== ====== ======
top-route-4                                         7      n/a    n/a    n/a
logic of one held register alone held with it       3      0      5      1
and the readout chain, one OR gate a column          3      3      1      6
the same with the logic at the quarter line          9      5      2      1
the chain, density 0.40 in place of 0.50             3      2      0      1
and the buses' bits spread over bands of rows        6      0      1      0
and soft blockages over the crossbar windows         0      14     0      0
the same, blockages over the whole spine height      20     8      9      46
=================================================== ====== ====== ====== ======

Seeds 5 to 7 gave 1, 0, 1 for the bands without the blockages and 1, 1, 0
with them.

The muxes at their taps made the wire longer at first (643,395 um with the
chain, against 605,201), since every source bit then reaches four columns,
but spread the crossings evenly along the spine. Spreading each bus over
a band of rows by its bit (``bit mod 16``) cut the wire to 579,470 um. In
seed 1 the readout's multiplier then sat in column 3's crossbar window,
where six edges were over; the soft blockages over the middle half of the
spine at each window keep it out. Blocking the whole height did worse on
all four seeds; we did not trace why.
The kept placement is the last but one row (``flow/lpm_top/port_registers.tcl``,
``readout_chain.tcl``, ``PLACE_DENSITY = 0.40``). Its spread over seeds is
not closed: seed 2 ends 14 edges over, beside a crossbar window.

After the fixes (``make route-demand-top``, ``runs/images/top_route_5_demand.png``):

::

    crossings: max 1260 at x = 313 um, mean 822, 95th percentile 1170
    gcells: max 30 guides, 99th percentile 23
    [INFO GRT-9011] Tightest area (304.4, 135.7) (306.7, 137.9) um: 95% of what detailed routing can fill

Global routing now ends with no overflow (no GRT-9010 line), and detailed
routing with no violation.

Clock and constraints
=====================

The tree is built on the new placement with the same settings. The top's
port registers now see a mean insertion of 459.8 ps at SS (476.5 before),
so the committed insertion file and the top's hand-off views were written
again. The flat clock report (``make flat-clock``) puts the top's flops
16.6 ps (SS) and 17.3 ps (FF) at most from the partitions' mean flop
arrival, against 20 ps, so ``LPM_BAND_PIN_LEAD_PS`` stays at -9 ps.

The flow's own final report reads -6.8 ps of hold at FF on ``ig_ready``.
In the flow's two-corner session the top's SDC takes the widening D from
the slow corner (134.7 ps) at both corners; sign-off, one corner a session,
scales it to the fast corner's insertion (80.4 ps), where ``ig_ready``
passes. Hold repair in the flow stops there (RSZ-0064) because padding the
output further would cost its setup. Timed one corner a session, the same
layout reads +10.0 ps of hold at FF in the flow's report
(``runs/flow_reports.rst``).

Results
=======

================================= ================== ==================
figure                            top-route-4        top-route-5
================================= ================== ==================
global route overflow             7 edges            0
busiest line across the spine     1,632 guides       1,260 guides
global route wire                 605,201 um         583,931 um
flow setup, func SS               +5.1 ps            +17.3 ps
flow hold, FF                     +9.7 ps            -6.8 ps (see above)
placed cells                      28,584             29,459
hold buffers (flow's count)       2,315              2,375
SLVT cells                        1,446              1,964
flat clock, SS insertion / skew   494.6 / 32.2 ps    482.8 / 28.4 ps
flat timing, func SS setup        +5.3 ps            +21.2 ps
flat timing, FF hold              +8.1 ps            +8.1 ps
================================= ================== ==================

Sign-off
========

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on commit b4cefee
gave ``SIGNOFF PASS lpm_band: 30 passed`` (band-signoff-5, the layout of
band-route-4 again) and ``SIGNOFF PASS lpm_top: 31 passed`` (top-signoff-4),
``record`` writing the figures to ``runs/signoff.csv``:

::

    PASS  slack/setup/func/SS: 0.025939 ns (at least 0), ig_sof to u_ingress.beat_q[0]$_SDFFE_PP0P_/D
    PASS  slack/hold/func/FF: 0.010016 ns (at least 0), u_mgmt_if.rdata_q[25]$_DFFE_PP_/QN to u_mgmt_if.rdata_q[24]$_DFFE_PP_/SI
    PASS  ir/drop/VDD: 0.69929 % (at most 2), 4.89 mV at _23331_ (181.548, 139.05)
    PASS  ir/drop/VSS: 0.52986 % (at most 2), 3.71 mV at clkbuf_9_1__f_clk_core (249.588, 120.96)

================================= ================== ==================
figure                            top-signoff-3      top-signoff-4
================================= ================== ==================
verdict                           SIGNOFF PASS, 31   SIGNOFF PASS, 31
setup, func SS                    +6.9 ps            +25.9 ps, ``ig_sof``
                                                     to ``u_ingress.beat_q[0]``
hold, FF                          +9.5 ps            +10.0 ps
drop, top alone                   0.91% / 0.66%      0.70% / 0.53%
power on the workload             334.2 mW           334.4 mW
placed cells                      28,584             29,459
wire                              532,134 um         526,094 um
================================= ================== ==================

The full excerpts are ``runs/signoff/lpm_top.txt`` and
``runs/signoff/lpm_band.txt``.
