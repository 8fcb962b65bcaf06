==========
eco-trials
==========

Trials of the metal-only ECO stage (``mk/eco.mk``, ``flow/eco/``) on the
layouts of release 1.2, which hold the spare clusters (``spare_cells.rst``),
on the layouts of release 1.4 (the partition with the SRAM clock gates
and the top of top-route-9), and on the layouts of release 1.5 at
clk_core 0.800 ns (the partition of band-signoff-8 and the top of
top-route-10).
Each trial keeps the function: a spare takes over part of an existing
gate's fanout, with its inputs on the same nets as that gate's, which the
frozen check's ``logic`` item allows as a cloned gate. No trial is
released; the release's layouts are the bases.

Release 1.2 layouts: eco-trial-band-2 and eco-trial-top-2
=========================================================

The names below are those of release 1.2's netlists. The partition's
description of this trial is ``eco/band_nand2_clone/change.tcl`` as of
commit 53b6c3e; the file now holds eco-trial-band-4's. The top's is
``eco/top_inv_clone/change.tcl`` as of commit 43d769e; the file now holds
eco-trial-top-4's.

Changes
-------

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
------------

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

The partition's run, on the tree of commit 53b6c3e, took frozen 67 s,
equiv 86 s, lvs 93 s, slack 125 s, routing 151 s and drc 439 s; frozen's
``logic``, ``placement`` and ``base_layers`` had 0 changes, the worst
slacks were 0.034838 ns setup at SS and 0.008942 ns hold at FF, the wire
length 1.162e+05 um, and the verdict ``SIGNOFF PARTIAL lpm_band_eco (not
signed off): 6 passed``. Its excerpt was replaced by eco-trial-band-3's
in ``runs/signoff/lpm_band_eco_trial.txt``.

The top's run, on the tree of commit 50be546, took frozen 113 s, equiv
222 s, slack 264 s, routing 397 s, lvs 533 s and drc 2,775 s; frozen's
``logic``, ``placement`` and ``base_layers`` had 0 changes, the worst
slacks were 0.027736 ns setup at SS and 0.010531 ns hold at FF, the wire
length 5.2412e+05 um, and the verdict ``SIGNOFF PARTIAL lpm_top_eco (not
signed off): 6 passed``. Its excerpt was replaced by eco-trial-top-3's in
``runs/signoff/lpm_top_eco_trial.txt``.

Slack of the touched paths
--------------------------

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

Release 1.4 partition: eco-trial-band-3
=======================================

The base is the partition with the SRAM clock gates, the layout that
band-signoff-7 signed off (setup +35.4 ps at SS, hold +9.1 ps at FF). Its
new synthesis gave other cells and nets the names of release 1.2's
description, so the trial was re-targeted from the base's final netlist
and DEF. The base was not rebuilt: its stages' content stamps, computed
again into a scratch folder, were all unchanged, and no back-end target
was run. In these runs the base's final DEF had the
SHA-256 ``4c18ae10ea0f92c2...`` and its netlist ``b45d241a0b6da29f...``.

Choice of the gate
------------------

Of the 163 NAND2 gates within the spare reach of 40 um of
``spare_c09_nand2x1_0``, the 34 within 15 um were timed: ``make
through-slack`` on the base through each one's output gave worst setup from
+43.3 to +355.2 ps at SS, hold from +49.5 to +136.4 ps at FF; 14 have at
least +100 ps of setup and +50 ps of hold. The gate wanted setup slack to
spare through its output and its loads, hold that is not tight, two loads
or more, and input nets whose drivers take the clone's input pin and the
wire to the cluster without a large delay. The last rule came from the
first choice, below. A reading of the base's DEF found 20 of the 34
with an input driven by a full adder's ``SN`` or ``CON`` output
(``FAx1``, the lanes' carry-save trees).

``_27549_`` (``NAND2x1``, RVT) meets all four. It stands 3.1 um from the
spare and drives four loads; the worst setup through its output is
+185.8 ps at SS and the worst hold +119.5 ps at FF. Both its inputs come
from ``AND2x2`` gates, ``_27548_`` and ``_27525_``; the other loads of
these nets have +165.8 ps of setup or more. The clone takes over
``_27600_/A2`` (``AO21x1``, 3.2 um from the spare), the load with the
most setup (+225.9 ps at SS; hold +122.6 ps at FF). Of the gates with
more setup, ``_26080_`` has +49.5 ps of hold at FF and ``_27682_`` a
single load.

Change
------

======================= ================================== ============================================
trial                   change                             nets touched
======================= ================================== ============================================
``band_nand2_clone``    ``spare_c09_nand2x1_0``            ``_13093_``, ``_13059_`` (inputs, spare
(``lpm_band``, 1.4)     (``NAND2x1``, LVT) cloned from     added), ``_13094_`` (one load less),
                        ``_27549_`` (``NAND2x1``, RVT);    ``eco_band_nand2_clone_y`` (new),
                        takes ``_27600_/A2``               ``spare_c09_tielo_net_0`` (two pins less)
======================= ================================== ============================================

The description is ``eco/band_nand2_clone/change.tcl`` of commit 65810c3.
``make eco-band ECO=band_nand2_clone`` took 19 s (apply 3, route 2, fill
2, final 4, gds 6). The stage's guard found 0 of 51,581 cells changed
after apply, route and fill; the router left 0 wiring faults and 0
violations, and the base's 18 files kept their checksums. A comparison of
the base's and the variant's final DEF found the new net and the four
nets above changed, and no other. The same description, run once before
under another variant name, gave a final DEF with the same SHA-256.

Frozen check
------------

``make eco-signoff-band ECO=band_nand2_clone`` ran ``signoff run
signoff/lpm_band_eco.toml -j 4 --only frozen,equiv,routing,slack,drc,lvs``
into ``build/signoff_eco/lpm_band``, with ``[frozen]`` keeping logic,
placement, base layers, pins, pin order and outline against the base's
final DEF. It took 7 min 25 s (21:35:13 to 21:42:38 UTC, 2026-12-24);
the excerpt is ``runs/signoff/lpm_band_eco_trial.txt``.

========================= ======================= ==================
figure                    eco-trial-band-3        limit
========================= ======================= ==================
verdict of the subset     6 of 6 PASS             every check
frozen items              6 of 6 PASS, 0 changes  0 changes each
cells added               0                       0
cells removed             0                       0
cells resized             0                       0
cells moved               0                       0
nets rerouted             5                       (figure)
wire length               115,024.1 um            (figure)
worst setup, SS           +35.4 ps                0
worst hold, FF            +9.1 ps                 0
========================= ======================= ==================

The checks took frozen 52 s, lvs 76 s, equiv 109 s, slack 151 s, routing
183 s and drc 442 s. ``equiv`` proved the variant against the base's
synthesized netlist: 100 of 100 outputs and 3,576 of 3,576 registers'
next states. The worst slacks and their paths are those of the base
(band-signoff-7): the change is on no worst path. The wire length is
8.1 um more than band-signoff-7's 115,016 um.

Slack of the touched paths
--------------------------

``make through-slack FLAT_DESIGN=lpm_band`` on the base, and on the
variant with ``FLAT_BLOCK_NETLIST`` and the two ``FLAT_BLOCK_SPEF_*``
naming its views (OpenSTA, func, extracted parasitics; 45 s and 37 s):

=========================== ========= ========== ========== ============================
pin                         corner    base       trial      role
=========================== ========= ========== ========== ============================
``_27600_/A2`` setup        SS        +225.9 ps  +240.0 ps  moved load
``_27599_/A`` setup         SS        +185.8 ps  +187.8 ps  load the original keeps
``_27551_/B1`` setup        SS        +193.6 ps  +192.2 ps  load the original keeps
``_27551_/A1`` setup        SS        +197.3 ps  +195.6 ps  load the original keeps
``_27598_/CI`` setup        SS        +165.8 ps  +160.0 ps  other load of ``_13093_``
``_27526_/A`` setup         SS        +291.9 ps  +287.2 ps  other load of ``_13059_``
``_27600_/A2`` hold         FF        +122.6 ps  +119.3 ps  moved load
``_27599_/A`` hold          FF        +120.0 ps  +121.1 ps  load the original keeps
``_27598_/CI`` hold         FF        +117.6 ps  +119.8 ps  other load of ``_13093_``
``_27526_/A`` hold          FF        +101.6 ps  +103.1 ps  other load of ``_13059_``
=========================== ========= ========== ========== ============================

The moved load gained 14.1 ps of setup: the clone is LVT where the
original is RVT, and it drives one load where the original drove four.
The paths through the input nets lost 5.8 ps or less, since the
``AND2x2`` drivers take the clone's pin and the wire to the cluster with
little delay. Hold moved by 3.3 ps or less.

First choice: ``_27580_``
-------------------------

The first description (commit a6a220b) cloned ``_27580_`` (``NAND2x1``,
LVT like the spare, 4.5 um away) and moved its load ``_27630_/A``
(``FAx1``). It was chosen for its master and its slack: +108.6 ps of
setup at SS and +105.4 ps of hold at FF through its output, and the
other loads of its input nets had +151.4 ps of setup or more. Its runs
passed as this one did: ``make eco-band`` in 16 s with 0 cells changed,
and the frozen subset 6 of 6 PASS in 6 min 54 s (frozen 52 s, equiv
68 s, lvs 77 s, routing 98 s, slack 104 s, drc 411 s), with 0 cells
added, removed, resized or moved, 5 nets rerouted, a wire length of
115,028.4 um and the base's worst slacks. The paths through it lost
setup at SS (``make through-slack``, 34 s and 37 s):

=========================== ========= ========== ==========
pin                         corner    base       trial
=========================== ========= ========== ==========
``_27630_/A`` setup         SS        +113.8 ps  +67.0 ps
``_27581_/B`` setup         SS        +108.6 ps  +74.8 ps
``_27581_/A2`` setup        SS        +151.4 ps  +98.4 ps
``_27630_/A`` hold          FF        +107.7 ps  +110.1 ps
=========================== ========= ========== ==========

The worst path through ``_27630_/A``, reported on the base and on the
variant by an OpenSTA session outside the make targets (SS, the same
inputs as ``make through-slack``), shows why. Input ``B`` of the
original is ``_13134_``, driven by the sum output ``SN`` of the ``FAx1``
``_27579_``. The clone's pin and its wire took that net from 2.0 to
3.9 fF (wire 0.18 to 1.07 fF), its slew from 77.7 to 139.2 ps and the
adder's delay from 87.7 to 129.7 ps. The paths through that net lost 34
to 53 ps, the one through the load that the original kept among them.
All stayed positive, but a clone whose input comes from a weak driver
costs that driver's paths, which the slack through the original's output
does not show.

Time
----

Re-targeting and running the trial took these runs, on 2026-12-24: the
candidates' slack 41 s, ``make eco-band`` 16 s and 19 s, the frozen
subset 6 min 54 s and 7 min 25 s, and ``make through-slack`` 34, 37, 45
and 37 s. Besides these, an OpenSTA session outside the make targets
listed the candidates' loads and the other loads of their input nets,
another reported the first choice's worst path, and one scratch run of the stage under another variant name (19 s of
stages) with its ``make through-slack`` checked the second choice's
slack before it replaced the first.

Release 1.4 top: eco-trial-top-3
================================

The base is the top of top-route-9 (commit 3122351), release 1.4's layout
of ``lpm_top``, with the partition of band-signoff-7. Its flow's final
report gave setup +13.7 ps at SS and hold +11.1 ps at FF
(``top_route_8.rst``). No whole sign-off of this layout is recorded
here; the sign-off's ``slack`` check on it is below. Its new synthesis gave other cells and nets the names of release 1.2's
description, so the trial was re-targeted from the base's final netlist
and DEF. In these runs the base's final DEF had the SHA-256
``14d7fa6d12a51a68...`` and its netlist ``7817b4fe3a25701d...``.

The base was not rebuilt, and no back-end target was run. Its stages'
content stamps, computed again into a scratch folder, were unchanged at
both levels but for three of the top's. The floorplan's and the
placement's stamps differ only in their setting ``database``, which holds
the absolute path of the flow's database and so differs between
checkouts; with the path of the checkout that built the base in that
setting, their input files gave the stamps' digests. The report stage's
stamp differs in its inputs, but that stage is not on the ECO's path.
Through its order-only prerequisite, the base's GDS, a plain ``make
eco-top`` would have renewed the two stamps and built the top's back end
again from the floorplan. In this build the base's ``final/lpm_top.gds``
is also older than its ``final/lpm_top.def``, which alone would have
merged the GDS again.
The run therefore took the base's GDS as it is, with make's ``-o``
(``--old-file``), under which make looks at none of the file's
prerequisites. The stamps of both levels had the same content and dates
after the run.

Choice of the gate
------------------

Of the 1,555 inverters within the spare reach of 40 um of
``spare_c07_invx1_0``, 472 stand within 15 um and 124 of these drive two
cell loads or more (partition pins not counted). The gate wanted setup
slack to spare through its output and its loads, hold that is not tight,
two loads or more, and an input net whose driver takes the clone's input
pin and the wire to the cluster without a large delay (eco-trial-band-3's
first choice lost 46.8 ps behind a full adder's sum output). Of the 124,
102 take their input from a register's ``QN`` (``SDFHx1``), 3 from a
full adder's ``SN`` (``FAx1``), 14 from other gates of drive 1 or less,
and 5 from gates of drive 2: ``_23791_`` and ``_32780_`` from ``AND2x2``,
``_23434_`` from ``OR2x2``, ``_32790_`` from ``AND3x2`` and ``_34457_``
from ``AO222x2``. ``make through-slack FLAT_ENGINE=laypnr`` on the base
through the outputs of 14 of them, the first four of drive 2, five of
drive 1 and five fed by registers, gave worst setup from +13.7 to
+345.6 ps at SS and hold from +37.0 to +122.2 ps at FF (21 s for both
corners). laypnr is the faster of ``mk/flat.mk``'s timers
(``tools/laypnr/flat.mk``); the figures of the touched paths below are
OpenSTA's.

``_32780_`` (``INVx1``, RVT) meets all four. It stands 13.3 um from the
spare and drives two loads, ``_32781_/C`` (``OA211x2``) and ``_32782_/B``
(``OR2x2``); the worst setup through it is +259.3 ps at SS and the worst
hold +98.9 ps at FF (laypnr). Its input net ``_19273_`` is driven by
``_32779_`` (``AND2x2``, RVT) and has two other loads, ``_34474_/A`` and
``_32783_/A2``, with +253.7 ps of setup or more. The clone takes over
``_32781_/C``, the load with the more setup (+308.8 ps at SS) and the
nearer to the spare (11.7 um). Of the other gates of drive 2,
``_23791_`` and ``_23434_`` have +120.4 and +85.8 ps of setup, and
``_32790_``'s input net already has 17 loads. The inverter with the least
setup, ``_23436_`` (+13.7 ps, input from a register), is on the worst
path of the base's flow report and flat timing, ``u_readout.round_q[1]``
to ``u_readout.ds_a_q[15]``; sign-off's worst setup path starts at the
port ``ig_valid`` (below).

Change
------

======================= ================================== ============================================
trial                   change                             nets touched
======================= ================================== ============================================
``top_inv_clone``       ``spare_c07_invx1_0``              ``_19273_`` (input, spare added),
(``lpm_top``, 1.4)      (``INVx1``, LVT) cloned from       ``_19274_`` (one load less),
                        ``_32780_`` (``INVx1``, RVT);      ``eco_top_inv_clone_y`` (new),
                        takes ``_32781_/C``                ``spare_c07_tielo_net_1`` (one pin less)
======================= ================================== ============================================

The description is ``eco/top_inv_clone/change.tcl`` of commit efa6e7e.
``make -o build/lpm_top/final/lpm_top.gds eco-top ECO=top_inv_clone``
took 37 s (apply 4, route 4, fill 2, final 7, gds 17). The stage's guard
found 0 of 120,263 cells changed after apply, route and fill; the router
left 0 wiring faults and 0 violations, and the base's 15 files kept their
checksums. A comparison of the base's and the variant's final DEF found
the new net and the three nets above changed, and no other: the
components and every other section are the same.

Frozen check
------------

``make eco-signoff-top ECO=top_inv_clone`` ran ``signoff run
signoff/lpm_top_eco.toml -j 4 --only frozen,equiv,routing,slack,drc,lvs``
into ``build/signoff_eco/lpm_top``, with ``[frozen]`` keeping logic,
placement, base layers, pins, pin order and outline against the base's
final DEF. It took 48 min 52 s (22:07:43 to 22:56:35 UTC, 2026-12-24),
beside a whole sign-off of the top on the same machine; the excerpt is
``runs/signoff/lpm_top_eco_trial.txt``.

========================= ======================= ==================
figure                    eco-trial-top-3         limit
========================= ======================= ==================
verdict of the subset     6 of 6 PASS             every check
frozen items              6 of 6 PASS, 0 changes  0 changes each
cells added               0                       0
cells removed             0                       0
cells resized             0                       0
cells moved               0                       0
nets rerouted             4                       (figure)
wire length               521,390.3 um            (figure)
worst setup, SS           +12.2 ps                0
worst hold, FF            +10.6 ps                0
========================= ======================= ==================

The checks took equiv 88 s, frozen 100 s, slack 210 s, routing 310 s,
lvs 408 s and drc 2,929 s (245 of the die's 1,225 windows). ``equiv``
proved the variant against the base's synthesized netlist: 35 of 35
outputs and 6,657 of 6,657 registers' next states.

The same configuration's ``slack`` check alone, run on the base's final
DEF and GDS (``signoff run signoff/lpm_top_eco.toml -j 4 -D
eco=base_slack ... --only slack`` into
``build/signoff_eco/lpm_top_base_slack``, 3 min 4 s; the folder
``build/lpm_top/eco/base_slack`` held links to the base's files for that
run only), gave the base's worst slacks: setup +12.2 ps at SS
(0.012226 ns, ``ig_valid`` to ``u_ingress.idle_count_q[1]``) and hold
+10.6 ps at FF (0.010638 ns, ``u_readout.step_a_q[0]`` to
``u_readout.ds_b_q[3]`` at ``SI``). 38 of the 42 slack items read the
same on the variant; the other four, hold in both modes at SS and FF,
are on the same path and 0.003 ps or less apart. The change is on no
worst path.

Slack of the touched paths
--------------------------

``make through-slack`` on the base, and on the variant with
``FLAT_TOP_NETLIST`` and the two ``FLAT_TOP_SPEF_*`` naming its views
(OpenSTA, func, extracted parasitics, ``FLAT_THREADS=2``; 307 s and
324 s, side by side):

=========================== ========= ========== ========== ============================
pin                         corner    base       trial      role
=========================== ========= ========== ========== ============================
``_32781_/C`` setup         SS        +308.8 ps  +275.5 ps  moved load
``_32782_/B`` setup         SS        +259.4 ps  +247.5 ps  load the original keeps
``_34474_/A`` setup         SS        +253.8 ps  +234.6 ps  other load of ``_19273_``
``_32783_/A2`` setup        SS        +332.8 ps  +312.1 ps  other load of ``_19273_``
``_23436_/Y`` setup         SS        +13.7 ps   +13.7 ps   on the flat worst path
``_32781_/C`` hold          FF        +98.9 ps   +112.8 ps  moved load
``_32782_/B`` hold          FF        +104.5 ps  +107.3 ps  load the original keeps
``_34474_/A`` hold          FF        +98.7 ps   +106.2 ps  other load of ``_19273_``
``_32783_/A2`` hold         FF        +86.7 ps   +93.6 ps   other load of ``_19273_``
``_23436_/Y`` hold          FF        +44.4 ps   +44.4 ps   on the flat worst path
=========================== ========= ========== ========== ============================

The moved load lost 33.3 ps of setup, the load that the original keeps
11.9 ps and the other loads of the input net 19.2 and 20.7 ps; all keep
over 230 ps. The spare stands 13.3 um from the original, so the clone's
input and its output each run about that far. The extracted wire
capacitance of ``_19273_`` grew from 0.79 to 3.75 fF, and the new net
has 3.29 fF; the ``_19273_`` paths' loss of about 20 ps is the
``AND2x2``'s answer to that load, and the moved load loses the clone's
wire on top. No path was reported to split the loss further. Hold grew by
2.8 to 13.9 ps. The flat timing's worst setup at SS, through
``_23436_``, is the same on both. A spare nearer the gate,
``spare_c07_invx1_2`` (11.9 um from it), was not tried; the description
keeps release 1.2's spare.

Time
----

Re-targeting and running the trial took these runs, on 2026-12-24: the
candidates' slack with laypnr 21 s and one more laypnr run for the
chosen gate's loads and input net (not timed); ``make eco-top`` 37 s; the frozen subset 48 min
52 s; ``make through-slack`` 307 and 324 s; and the base's ``slack``
check 3 min 4 s. Besides these, Python readings outside the make targets
listed the inverters within reach from the base's DEF, compared the
base's and the variant's final DEF and the stamps computed into a
scratch folder, and read the nets' capacitance from the two SPEF files.

Release 1.5 partition: eco-trial-band-4
=======================================

The base is the partition of band-signoff-8 (commit d3214dc), release
1.5's layout of ``lpm_band`` at clk_core 0.800 ns: setup +43.2 ps at SS,
hold +8.7 ps at FF. Its new synthesis gave other cells and nets the names
of eco-trial-band-3's description, so the trial was re-targeted from the
base's final netlist and DEF. In these runs the base's final DEF had the
SHA-256 ``1e654ab76de037b8...`` and its netlist ``6993153170fdfd0c...``.
No back-end target was run; the ECO targets only read the base.

Choice of the gate
------------------

The spare is ``spare_c09_nand2x1_0`` (``NAND2x1``, LVT), as in release
1.4. A reading of the base's DEF found 21 NAND2 gates within 10 um of it
(centre to centre), 18 of them with two loads or more. 16 of the 18 take
an input from a full adder (``FAx1``), the weak driver that cost
eco-trial-band-3's first choice 46.8 ps. ``make through-slack
FLAT_DESIGN=lpm_band`` (OpenSTA, func, extracted parasitics; 56 s) on the
base through the 18 outputs gave worst setup from +143.3 to +208.0 ps at
SS and hold from +46.9 to +95.6 ps at FF.

``_29017_`` (``NAND2x1``, LVT, the spare's master) is the one of the two
without an adder input that meets eco-trial-band-3's four rules. It stands
9.2 um from the spare and drives three loads: ``_29026_/A1``
(``AO21x1``), ``_29025_/A`` (``NOR2x1``) and ``_29018_/B``
(``OAI21x1``). The worst setup through its output is +160.5 ps at SS and
the worst hold +89.9 ps at FF. Its input ``A`` is ``_14734_``, driven by
``_29008_`` (``AND2x2``, RVT), and its input ``B`` is ``_14743_``, driven
by ``_29016_`` (``OA21x2``, LVT); the one other load of each is a pin of
``_29018_`` (``A1``, ``A2``). The other, ``_28740_`` (4.7 um), has
+46.9 ps of hold at FF and takes input ``B`` from an ``INVx1``. The clone
takes over ``_29026_/A1``, the load with the most setup (+194.6 ps at SS,
hold +91.9 ps at FF), 9.3 um from the spare.

Change
------

======================= ================================== ============================================
trial                   change                             nets touched
======================= ================================== ============================================
``band_nand2_clone``    ``spare_c09_nand2x1_0``            ``_14734_``, ``_14743_`` (inputs, spare
(``lpm_band``, 1.5)     (``NAND2x1``, LVT) cloned from     added), ``_14744_`` (one load less),
                        ``_29017_`` (``NAND2x1``, LVT),    ``eco_band_nand2_clone_y`` (new),
                        9.2 um away; takes ``_29026_/A1``  ``spare_c09_tielo_net_0`` (two pins less)
======================= ================================== ============================================

``make eco-band ECO=band_nand2_clone`` took 18 s (apply 2, route 3, fill
1, final 5, gds 6) on 2026-12-25. The stage's guard found 0 of 51,648
cells changed after apply, route and fill. The detailed router found 1
violation after its first pass and 0 after its first optimization pass;
it reported 0 wiring faults and 0 router violations, and its DRC report
is empty. The base's 18 files kept their checksums. A comparison of the
base's and the variant's final DEF found the new net and the four nets
above changed, and no other: the components, pins, special nets and vias
are the same.

Frozen check
------------

``make eco-signoff-band ECO=band_nand2_clone`` ran ``signoff run
signoff/lpm_band_eco.toml -j 4 --only frozen,equiv,routing,slack,drc,lvs``
into ``build/signoff_eco/lpm_band``, with ``[frozen]`` keeping logic,
placement, base layers, pins, pin order and outline against the base's
final DEF. It took 8 min 0 s (02:10:32 to 02:18:32 UTC, 2026-12-25),
beside a whole sign-off of the top on the same machine. The verdict was
``SIGNOFF PARTIAL lpm_band_eco (not signed off): 6 passed``; the check
lines:

::

    PASS  frozen       6 of 6 items passed, 57 s
    PASS  lvs          7 of 7 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  routing      6 of 6 items passed, 163 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  drc          3 of 3 items passed, 477 s

========================= ======================= ==================
figure                    eco-trial-band-4        limit
========================= ======================= ==================
verdict of the subset     6 of 6 PASS             every check
frozen items              6 of 6 PASS, 0 changes  0 changes each
cells added               0                       0
cells removed             0                       0
cells resized             0                       0
cells moved               0                       0
nets rerouted             5                       (figure)
wire length               115,345.3 um            (figure)
worst setup, SS           +43.1 ps                0
worst hold, FF            +8.7 ps                 0
========================= ======================= ==================

``equiv`` proved the variant against the base's synthesized netlist: 100
of 100 outputs and 3,576 of 3,576 registers' next states. ``routing``
found 0 of 24,742 signal nets open and 0 violations; ``drc`` ran its deck
on 36 of the die's 120 windows. The wire length is 29.4 um more than
band-signoff-8's 115,315.9 um: the clone's two input wires and its output
each run about 9 um. The worst paths are those of band-signoff-8: setup
+43.1 ps at SS (0.043077 ns, ``u_xbar_tx.data_q[1]`` to ``xo_data[1]``;
band-signoff-8 0.043231 ns) and hold +8.7 ps at FF (0.008734 ns,
``u_own_stream.u_taps.taps_q[5][11]`` to ``u_own_stream.u_taps.taps_q[7][4]``
at ``SI``, as in band-signoff-8). 24 of the 36 slack items read as in
band-signoff-8; the other 12 are on the same paths and 0.16 ps or less
apart. The change is on none of these paths; what moved them by that much
was not traced. Its excerpt is ``runs/signoff/lpm_band_eco_trial.txt``,
which replaced eco-trial-band-3's.

Slack of the touched paths
--------------------------

``make through-slack FLAT_DESIGN=lpm_band`` on the base, and on the
variant with ``FLAT_BLOCK_NETLIST`` and the two ``FLAT_BLOCK_SPEF_*``
naming its views, each with ``THROUGH_OUT`` in a folder of its own under
``build/eco_trials_4`` (OpenSTA, func, extracted parasitics; 46 s and
48 s):

=========================== ========= ========== ========== ============================
pin                         corner    base       trial      role
=========================== ========= ========== ========== ============================
``_29026_/A1`` setup        SS        +194.6 ps  +184.5 ps  moved load
``_29025_/A`` setup         SS        +167.7 ps  +158.6 ps  load the original keeps
``_29018_/B`` setup         SS        +160.5 ps  +150.9 ps  load the original keeps
``_29018_/A1`` setup        SS        +220.9 ps  +209.6 ps  other load of ``_14734_``
``_29018_/A2`` setup        SS        +177.7 ps  +168.0 ps  other load of ``_14743_``
``_29026_/A1`` hold         FF        +91.9 ps   +97.0 ps   moved load
``_29025_/A`` hold          FF        +89.9 ps   +92.5 ps   load the original keeps
``_29018_/B`` hold          FF        +92.9 ps   +95.9 ps   load the original keeps
``_29018_/A1`` hold         FF        +86.9 ps   +91.4 ps   other load of ``_14734_``
``_29018_/A2`` hold         FF        +84.2 ps   +87.9 ps   other load of ``_14743_``
=========================== ========= ========== ========== ============================

The moved load lost 10.1 ps of setup and keeps +184.5 ps; every path
through the input nets lost 9.1 to 11.3 ps. The clone's input pins and
their 9 um wires load ``_14734_`` and ``_14743_``, so both the clone and
the original see their inputs later; the clone drives one load where the
original drove three, which gives back little of it. Hold grew by 2.6 to
5.1 ps. The worst setup through the spare's output on the variant is the
moved load's, +184.5 ps at SS.

Release 1.5 top: eco-trial-top-4
================================

The base is the top of top-route-10 (commit 647bf11), release 1.5's
layout of ``lpm_top`` at clk_core 0.800 ns, with the partition of
band-signoff-8. Its flow's final report gave setup +25.4 ps at SS and
hold +10.7 ps at FF. Its new synthesis gave other cells and nets the
names of eco-trial-top-3's description, so the trial was re-targeted from
the base's final netlist and DEF. In these runs the base's final DEF had
the SHA-256 ``54b86c84c20e8217...`` and its netlist ``e09a397db83a3345...``.

Under ``make -n``, a plain ``make eco-top`` listed the top's synthesis
and back end, through its order-only prerequisite, the base's GDS, and
the content stamps behind it, which make cannot judge without running
them. The run took the base's GDS as it is, with make's ``-o``
(``--old-file``), as eco-trial-top-3 did; no back-end target was run.

Choice of the gate
------------------

A reading of the base's DEF found 209 inverters within 10 um of
``spare_c07_invx1_0``, release 1.4's spare, 48 of which drive two cell
loads or more (partition pins not counted). 37 of the 48 take their
input from a register's ``QN``, 7 from gates of drive 2 (five
``AND2x2``, two ``OR2x2``) and 4 from other gates. ``make through-slack
FLAT_THREADS=4`` with the faster timer that ``tools/`` adds to
``mk/flat.mk`` (its ``FLAT_ENGINE``) on the base through the outputs of
10 of them (six with drivers of drive 2, four with ``AND3x1``,
``AND4x1`` and ``OAI22x1`` drivers) gave worst setup from +117.5 to
+312.9 ps at SS and hold from +48.8 to +96.4 ps at FF (20 s). The
figures of the touched paths below are OpenSTA's.

``_23276_`` (``INVx1``, RVT) meets eco-trial-band-3's four rules. It
drives four loads, ``_33890_/C`` (``AND3x1``), ``_32276_/A2``
(``AO32x1``), ``_32173_/A`` (``OR4x1``) and ``_23277_/C`` (``AND3x1``);
the worst setup through it is +174.7 ps at SS and the worst hold
+63.0 ps at FF (OpenSTA). Its input net ``_09208_`` is driven by
``_23275_`` (``AND2x2``, RVT) and has one other load, ``_33864_/A``
(``AND5x1``, +322.7 ps of setup at SS). Of the gates with more setup,
``_33869_`` (+312.9 ps, faster timer) drives eight loads from an input net of
14 pins. The cluster's ``spare_c07_invx1_1`` stands 4.6 um from
``_23276_``, nearer than ``spare_c07_invx1_0`` (6.7 um) and
``spare_c07_invx1_2`` (8.2 um), and 4.3 um from the driver; the clone is
made on it. It takes over ``_32276_/A2``, the load with the most setup
(+491.8 ps at SS; hold +63.0 ps at FF, on the loop of
``u_readout.cyc_q[1]``) and the nearest to the spare (3.5 um).

Change
------

======================= ================================== ============================================
trial                   change                             nets touched
======================= ================================== ============================================
``top_inv_clone``       ``spare_c07_invx1_1``              ``_09208_`` (input, spare added),
(``lpm_top``, 1.5)      (``INVx1``, LVT) cloned from       ``_09209_`` (one load less),
                        ``_23276_`` (``INVx1``, RVT),      ``eco_top_inv_clone_y`` (new),
                        4.6 um away; takes ``_32276_/A2``  ``spare_c07_tielo_net_1`` (one pin less)
======================= ================================== ============================================

``make -o build/lpm_top/final/lpm_top.gds eco-top ECO=top_inv_clone``
took 33 s (apply 5, route 4, fill 2, final 7, gds 13) on 2026-12-25. The
stage's guard found 0 of 120,360 cells changed after apply, route and
fill. The detailed router found 1 violation after its first pass and 0
after its first optimization pass; it reported 0 wiring faults and 0
router violations, and its DRC report is empty. The base's 15 files kept
their checksums. A comparison of the base's and the variant's final DEF
found the new net, the three nets above and one more changed:
``_20527_`` (``_33889_/Y`` to ``_34919_/B``, ``_33892_/A`` and
``_33890_/B``): the router moved its M1 to M3 via stack at one pin by
36 nm and added an M2 patch there. Its pins are the same; which
violation made the router touch it was not traced. The components, pins,
special nets and vias are the same.

Frozen check
------------

The first application, between 02:28 and 03:18 UTC, was not judged: the
base's own sign-off was still running. The same description was applied
again at 03:57 UTC to the top of top-route-10 as rebuilt for release 1.5
(the same final DEF and netlist checksums as above) and judged then:
6 of 6 checks PASS (section Release 1.5: the top's frozen subset, below).

Slack of the touched paths
--------------------------

``make through-slack`` on the base, and on the variant with
``FLAT_TOP_NETLIST`` and the two ``FLAT_TOP_SPEF_*`` naming its views,
each with ``THROUGH_OUT`` in a folder of its own under
``build/eco_trials_4`` (OpenSTA, func, extracted parasitics,
``FLAT_THREADS=2``; 354 s and 375 s, side by side):

=========================== ========= ========== ========== ============================
pin                         corner    base       trial      role
=========================== ========= ========== ========== ============================
``_32276_/A2`` setup        SS        +491.8 ps  +501.1 ps  moved load
``_33890_/C`` setup         SS        +174.7 ps  +171.5 ps  load the original keeps
``_32173_/A`` setup         SS        +280.1 ps  +273.1 ps  load the original keeps
``_23277_/C`` setup         SS        +219.0 ps  +215.9 ps  load the original keeps
``_33864_/A`` setup         SS        +322.7 ps  +312.5 ps  other load of ``_09208_``
``_33889_/Y`` setup         SS        +193.4 ps  +193.1 ps  driver of ``_20527_``
``_32276_/A2`` hold         FF        +63.0 ps   +61.8 ps   moved load
``_33890_/C`` hold          FF        +72.4 ps   +74.0 ps   load the original keeps
``_32173_/A`` hold          FF        +89.7 ps   +91.0 ps   load the original keeps
``_23277_/C`` hold          FF        +181.3 ps  +183.0 ps  load the original keeps
``_33864_/A`` hold          FF        +85.1 ps   +88.7 ps   other load of ``_09208_``
``_33889_/Y`` hold          FF        +67.2 ps   +67.3 ps   driver of ``_20527_``
=========================== ========= ========== ========== ============================

The moved load gained 9.3 ps of setup: the clone is LVT where the
original is RVT, it drives one load, and it stands 3.5 um from that
load. It lost 1.2 ps of hold and keeps +61.8 ps at FF. The loads that
the original keeps lost 3.1 to 7.0 ps of setup, and the other load of
the input net 10.2 ps; hold on them grew by 1.3 to 3.6 ps. The paths
through ``_20527_`` moved by 0.3 ps or less.

Release 1.5: the top's frozen subset
====================================

``make eco-signoff-top ECO=top_inv_clone ECO_SIGNOFF_JOBS=4`` on the
variant above, run once the base's own sign-off (top-signoff-9) had ended,
beside the release build: 48 minutes, most of it drc (2,872 s). Every
check of the subset passed, ``SIGNOFF PARTIAL lpm_top_eco (not signed
off): 6 passed``: frozen 6 of 6 (no cell added, removed, resized or
moved), equiv 6 of 6, routing 6 of 6, slack 42 of 42, drc 3 of 3 and lvs
7 of 7. The worst slacks are the base's: setup +24.9 ps at SS and hold
+9.5 ps at FF (``setup_slack_ns`` 0.024935 and ``hold_slack_ns``
0.009478, as in top-signoff-9). The excerpt is
``runs/signoff/lpm_top_eco_trial.txt``.

Release 1.5: not run
====================

- A check of the bases' stamps: neither base was rebuilt, and no stamp
  was computed again into a scratch folder as in release 1.4.
- OpenSTA through the candidates' outputs at the top; the top's
  candidates were timed with the faster timer, the chosen gate's paths
  with OpenSTA.
- A path report to split the partition's loss of about 10 ps between the
  input nets' load and the clone's wires.
- Not tried, as before: a change that uses a spare flop, a functional
  change with an RTL patch, and the router's retry on DRT-1231.

Time
----

The runs of release 1.5's trials, on 2026-12-25: at the partition, the
candidates' slack 56 s and the chosen gate's 46 s, ``make eco-band`` 18 s,
the frozen subset 8 min 0 s and the variant's slack 48 s; at the top, the
candidates' slack with the faster timer 20 s and the chosen gate's 22 s,
``make eco-top`` 33 s, and ``make through-slack`` 354 s and 375 s.
Besides these, Python readings outside the make targets listed the
gates within reach from the bases' DEF and compared the bases' and the
variants' final DEF.
