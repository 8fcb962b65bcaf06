============
top-route-7
============

Seventh back end of ``lpm_top``: the placement of top-route-6
(``top_route_6.rst``) with the spare-cell clusters (``spare_cells.rst``), on
the partition of band-route-5, which holds its own spares. This is the
layout of release 1.2, signed off as top-signoff-5.

Seeds
=====

The clusters are fixed cells on the spine's centre line and in the centre
channel, and the plain channels are blocked beyond 16 um from the spine, so
the seed study of top-route-6 was run again on this floorplan (``make -j3
seeds-top``, three seeds at a time on 2 threads each). Edges over the
derated capacity at global route (GRT-9010):

=============================================== == == == == == == ==
placement                                       1  2  3  4  5  6  7
=============================================== == == == == == == ==
top-route-5 (release 1.1)                       0  14 0  0  1  1  0
top-route-6, without spares                     0  0  0  0  0  0  0
top-route-7, with spares                        0  0  0  0  0  0  2
=============================================== == == == == == == ==

::

    seed 1: overflow 0 edges, 0 tracks (none), wire 584046 um, setup SS -8.4 ps
    seed 7: overflow 2 edges, 2 tracks (M4:2), wire 588114 um, setup SS +12.3 ps
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (161.9, 107.2) (164.2, 109.4) um: 93% of what detailed routing can fill

Seed 1 is the flow's. Seed 7's two edges are on M4, a track each over the
derated capacity with real tracks free, at the west end of column 1's
crossbar window (x from 164.94 um). We did not trace them further. Setup at
global route ranges from -18.6 to +12.5 ps over the seven seeds (estimates,
before the repair after detailed routing).

Base flow
=========

``make back-end-top``, 6 threads. The flow's final report times each
corner in a session of its own (``flow_reports.rst``).

================================ =============== ===============
figure                           top-route-5     top-route-7
================================ =============== ===============
global route overflow (final)    0               0
detailed route violations        0               0
global route wire (seed 1)       583,931 um      584,046 um
flow setup, func SS              +17.3 ps        +18.0 ps
flow hold, FF                    -6.8 ps (1)     +10.9 ps
spares                           none            414 in 18 clusters
================================ =============== ===============

(1) Read in one session with both corners, which applied the slow
corner's D at FF too.

The slow-corner insertion at the top's port registers is 462.0 ps (459.8
before), so the committed insertion file and the top's hand-off views were
written again (``make update-insertion`` and the copies in ``handoff/``).
