==========
eco-trials
==========

Trials of the metal-only ECO stage (``mk/eco.mk``, ``flow/eco/``) on the
layouts of release 1.2, which hold the spare clusters (``spare_cells.rst``).
Each trial keeps the function: a spare takes over part of an existing
gate's fanout, with its inputs on the same nets as that gate's, which the
frozen check's ``logic`` item allows as a cloned gate. Neither trial is
released; the release's layouts are the bases.

Changes
=======

======================= ================================== ============================================
trial                   change                             nets touched
======================= ================================== ============================================
``band_nand2_clone``    ``spare_c09_nand2x1_0`` cloned     ``_13197_``, ``_13209_`` (inputs, spare
(``lpm_band``)          from ``_27548_`` (``NAND2x1``,     added), ``_13210_`` (one load less),
                        SLVT); takes ``_27655_/B``         ``eco_band_nand2_clone_y`` (new),
                                                           ``spare_c09_tielo_net_0`` (two pins less)
``top_inv_clone``       ``spare_c07_invx1_0`` cloned       ``_11939_`` (input, spare added),
(``lpm_top``)           from ``_26422_`` (``INVxp67``,     ``_11940_`` (one load less),
                        RVT); takes ``_26423_/B1``         ``eco_top_inv_clone_y`` (new),
                                                           ``spare_c07_tielo_net_1`` (one pin less)
======================= ================================== ============================================

The descriptions are ``eco/band_nand2_clone/change.tcl`` and
``eco/top_inv_clone/change.tcl``. Each run wrote no cell, moved none and
left the base's files as they were (checksums of 18 and 15 files):

::

    make eco-band ECO=band_nand2_clone     18 s: apply 2, route 3, fill 1, final 4, gds 7
    eco: apply: 51713 cells, 0 changed against the start
    eco: 5 nets touched
    make eco-top ECO=top_inv_clone         41 s: apply 5, route 4, fill 3, final 9, gds 18
    eco: route: 0 wiring faults, 0 router violations
    eco: base files unchanged (15 checked)

Frozen check
============

``make eco-signoff-band ECO=band_nand2_clone`` and ``make eco-signoff-top
ECO=top_inv_clone`` ran ``signoff run --only
frozen,equiv,routing,slack,drc,lvs`` with ``[frozen]`` keeping logic,
placement, base layers, pins, pin order and outline against the base's
final DEF:

======================= ==================== ==================== ==================
figure                  ``band_nand2_clone`` ``top_inv_clone``    limit
======================= ==================== ==================== ==================
verdict of the subset   6 of 6 PASS          6 of 6 PASS          every check
cells added             0                    0                    0
cells removed           0                    0                    0
cells resized           0                    0                    0
cells moved             0                    0                    0
nets rerouted           5                    4                    (figure)
worst setup, SS         +34.8 ps             +27.7 ps             0
worst hold, FF          +8.9 ps              +10.5 ps             0
======================= ==================== ==================== ==================

The worst slacks are those of the bases (band-signoff-6, top-signoff-5):
neither change is on a worst path.

Slack of the touched paths
==========================

``make through-slack`` times the paths through the moved load's pin and
through a pin that the original still drives, on the base and on the
variant (OpenSTA, func, extracted parasitics):

=========================== ========= ================== ==================
pin                         corner    base               trial
=========================== ========= ================== ==================
``_27655_/B`` setup         SS        +74.5 ps           +28.0 ps
``_27549_/B`` setup         SS        +51.1 ps           +29.7 ps
``_27655_/B`` hold          FF        +103.3 ps          +106.6 ps
``_27549_/B`` hold          FF        +107.2 ps          +101.7 ps
``_26423_/B1`` setup         SS        +180.7 ps          +186.8 ps
``_26479_/C2`` setup         SS        +206.1 ps          +200.7 ps
``_26423_/B1`` hold          FF        +123.4 ps          +121.1 ps
``_26479_/C2`` hold          FF        +131.2 ps          +132.8 ps
=========================== ========= ================== ==================

At the top the paths through the clone's loads have over 180 ps to spare
and moved by 6 ps or less. In the partition the clone costs 46.5 ps of setup
on the moved load: the
spare is an LVT ``NAND2x1`` where the original is SLVT, it stands at the
cluster 1.5 um away, and its input pins load the original's input nets, so
the path through the original's remaining load lost 21.4 ps too. Both
stay positive. A change on a tight path would want a spare of the same
flavour and drive, which the clusters do not hold (LVT only).

Not tried: a change that uses a spare flop (its clock onto a leaf of the
tree), a functional change with an RTL patch, and the router's retry on
DRT-1231, which neither trial needed.
