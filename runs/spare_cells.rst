===========
spare-cells
===========

Back ends band-route-5 and top-route-7 put spare-cell clusters into both
levels, so that a fix after the base layers are frozen can be made in metal
only. The RTL, the constraints and the outlines are unchanged. The plan is in
the specification (Floorplan, Spare cells). top-route-7 also holds the
placement fix of top-route-6 (``top_route_6.rst``); the faults below were
found on the way, on the top placed as in top-route-5.

Placement
=========

The clusters are created after the power grid (``POST_PDN_TCL``) as FIXED
cells, in the free sites of the rows nearest each anchor, a window of 5 um a
row and two sites between cells. Three faults showed on the way, each caught
by a check:

* The first window let a cluster spill into the next free span of a row, far
  from its anchor. ``make report-spares`` read a reach of 57.6 um on the
  partition; the window is now cut at the anchor's 5 um.
* The top's port registers are held FIRM during global placement and
  ``after_global_place.tcl`` released every FIRM core cell, the spares too.
  The placer then moved them, and the channel clusters were pulled into the
  spine. Spares now stay FIRM.
* Spares under the top's M3 straps failed the legalizer's check of blocked
  layers (``DPL-0010``, 41 cells). The straps now count as occupied.

With the clusters in, repair put two repeaters of ``scan_out[4]`` at the
south end of channel 1 (``rebuffer8630`` at (123.1, 0.5) um and
``rebuffer7767`` at (122.7, 7.0) um), 121 and 114 um from the nearest
cluster. The path ran down the plain channel and east along the die's south
edge to the pin in the centre channel. A hard blockage now covers each plain
channel beyond 16 um from the spine (``flow/lpm_top/tapcell.tcl``), between
the rows' end caps, since a blockage over the end caps fails the legalizer's
row check (``DPL-0004``, 2,472 cells). The repeaters then went to the spine.

Results
=======

Flow figures of the final stage, one corner a session. Spare figures from
``make report-spares`` and ``make spare-leakage`` on the same layouts
(band-route-5, top-route-7).

================================== =============== ===============
figure                             lpm_band        lpm_top
================================== =============== ===============
clusters                           10              18
spares (ties aside)                230             414
share of placed standard cells     1.11%           1.40%
farthest cell from a cluster       29.3 um         37.2 um
utilization with / without spares  54.3% / 54.0%   n/a
spare leakage at SS                2.56 uW a copy  4.60 uW
share of the level's leakage       0.36%           2.52%
global route overflow (final)      0               0
detailed route violations          0               0
setup at SS                        +18.7 ps        +18.0 ps
hold at FF                         +9.0 ps         +10.9 ps
================================== =============== ===============

The spares of the whole design leak 25.0 uW at SS, 0.43% of its 5,802.5 uW.
Before the spares, band-route-4's flow figures were +32.1 ps and +8.1 ps.
Sign-off reads the partition's setup at +34.8 ps (band-signoff-6), against
+46.2 ps before the spares (band-signoff-5).

Not checked: whether every cluster can be reached by a patch wire without
new congestion (the trials in ``eco_trials.rst`` route one change a level).
