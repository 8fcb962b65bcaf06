===========
eco-trial-1
===========

First trial of the metal-only ECO stage (``mk/eco.mk``, ``flow/eco/``) and
of its sign-off configurations (``signoff/lpm_band_eco.toml``,
``signoff/lpm_top_eco.toml``), at both levels, on scratch bases. The
release layouts hold no spare cells yet, so these runs prove the machinery,
not a change of the release.

Scratch bases
=============

Each scratch base is a copy of the level's final database of commit
b4cefee (``6_final.odb``) with two spare clusters added by a script that is
not part of the project. Each cluster follows the spare naming rule:
``spare_cNN_nand2_1`` (``NAND2x1_ASAP7_75t_R``), ``spare_cNN_inv_1``
(``INVx1_ASAP7_75t_R``), ``spare_cNN_nor2_1`` (``NOR2x1_ASAP7_75t_R``) and
``spare_cNN_sdfh_1`` (``SDFHx1_ASAP7_75t_L``), all ``FIXED``, the logic
spares ``dont_touch``. ``spare_cNN_tielo_1`` (``TIELOx1_ASAP7_75t_L``)
ties the logic spares' inputs, ``spare_cNN_tielo_2`` the flop's ``CLK``,
``D``, ``SE`` and ``SI``. The script removed the fillers, legalized the 12
new cells with every other cell fixed (none moved), routed the new nets
incrementally, filled again, and ran the flow's ``do-6_report`` and
``do-gds``. Cluster c01 sits at a NAND2 with three loads, c02 at an INV
with three or more loads.

Change
======

A cloned gate at each cluster, with a change description of the form of
``eco/README.rst`` (kept beside the scratch base):

============ ========================================== ==========================================
level        NAND2 clone (``spare_c01_nand2_1``)        INV clone (``spare_c02_inv_1``)
============ ========================================== ==========================================
``lpm_band`` of ``_21653_``; takes ``_21656_/B``        of ``_20355_``; takes ``_21115_/C`` and
                                                        ``_21111_/C``
``lpm_top``  of ``_25650_``; takes ``_25651_/A1`` and   of ``_21906_``; takes ``_21911_/B``
             ``_25652_/A1``
============ ========================================== ==========================================

Each spare's inputs are taken off its tie net and put on the nets of the
original gate's inputs; its output drives a new net with the moved loads.

::

    make eco-band ECO=clone_trial ECO_CHANGE=... ECO_BAND_BASE=...
    make eco-signoff-band ECO=clone_trial ECO_BAND_START=...
    make eco-top ECO=clone_trial ECO_CHANGE=... ECO_TOP_BASE=...
    make eco-signoff-top ECO=clone_trial ECO_TOP_START=...

Stage results
=============

========================================= ============== ==============
figure                                    ``lpm_band``   ``lpm_top``
========================================= ============== ==============
steps in the description                  14             14
nets touched (wires destroyed, rerouted)  9              9
cells changed against the start (guard)   0              0
router violations after the ECO route     0              0
wiring faults (``check_wiring``)          0              0
base files checksummed, unchanged after   11             11
stage times apply / route / fill (s)      2 / 3 / 2      3 / 4 / 3
flow final report / GDS (s)               4 / 6          8 / 13
========================================= ============== ==============

Sign-off subset
===============

``--only frozen,equiv,routing,slack,drc,lvs -j 4``, start = the scratch
base's final DEF.

============================= ======================== ========================
check                         ``lpm_band``             ``lpm_top``
============================= ======================== ========================
frozen                        PASS, 6 of 6; 0 cells    PASS, 6 of 6; 0 cells
                              added, removed, resized  added, removed, resized
                              or moved; 9 nets         or moved
                              rerouted
                                                       rerouted
equiv                         PASS, 6 of 6; 3,570      PASS, 6 of 6
                              registers proved
routing                       PASS, 0 violations       PASS, 0 violations
slack                         PASS, 36 of 36; setup    PASS, 42 of 42; setup
                              +46.2 ps SS, hold        +25.9 ps SS, hold
                              +9.3 ps FF               +10.0 ps FF
drc                           PASS, 0 violations on 36 PASS, 0 violations on
                              of 120 windows; 18,969   245 of 1,225 windows;
                              stock markers not judged 272,793 stock markers
                                                       not judged
lvs                           PASS, 7 of 7             PASS, 7 of 7
verdict                       SIGNOFF PARTIAL, 6       SIGNOFF PARTIAL, 6
                              passed                   passed
wall time                     8 min (drc 474 s)        53 min (drc 3,162 s)
============================= ======================== ========================

The slack at each level equals that of its release sign-off
(band-signoff-5: +46.2 ps, +9.3 ps; top-signoff-4: +25.9 ps, +10.0 ps):
the clones are not on the worst paths. The stock markers are 2 more at the
band (18,967) and 22 more at the top (272,771) than in those runs.

Bad cases
=========

The frozen table was run (``--only frozen``) on two variants that it must
refuse, each with its own output folder:

* The band trial against the release base's final DEF, which has no
  spares: FAIL. ``logic`` counted the two spare flops as added, and
  ``base_layers`` 58 changes, the fillers that the spares replaced. The
  logic spares with open outputs were not counted by ``logic``, and
  ``placement`` passed, since it counts moved and removed cells only.
* A variant whose NAND2 spare took ``_03518_`` in place of ``_00992_``, so
  that it is no clone: FAIL, ``logic`` with 28 changes (registers of
  ``g_lane[1].u_lane.accumulate_im_q`` whose logic differs).

A change description with ``create_instance`` stopped ``make eco-band`` in
the apply stage, before any edit. ``make eco-test`` covers the reader's
refusals and the cell guard's failures (13 tests).

Patched copy
============

``make eco-synth-band`` and ``make eco-synth-top`` with
``ECO_PATCH=tests/cases/eco/comment.patch`` (a comment changed in
``rtl/band/acc_bank.sv``) applied the patch to the copy in
``build/LEVEL/eco/patch_trial/src`` and synthesized it in 9 s and 8 s. Both
netlists are byte for byte the base's. The repository's ``rtl/`` stayed
unchanged. ``tests/cases/eco/stale.patch``, whose context does not match,
stopped ``make eco-synth-band`` with the hunk rejected. With ``-D
synth=build/lpm_band/eco/patch_trial/synth/synth.v``, ``--only equiv`` read
that netlist (the inputs of its report) and proved the band trial's variant
against it: PASS, 6 of 6, 25 s.
