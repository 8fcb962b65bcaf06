=================
ECO descriptions
=================

Each folder ``eco/NAME/`` holds one change to a routed, signed-off level, as
``change.tcl``. ``make eco-band ECO=NAME`` or ``make eco-top ECO=NAME``
applies it to that level's base database (``mk/eco.mk``), and
``make eco-signoff-band ECO=NAME`` or ``make eco-signoff-top ECO=NAME``
judges the result (``signoff/lpm_band_eco.toml``,
``signoff/lpm_top_eco.toml``).

A description is read in a safe Tcl interpreter (``flow/eco/change_reader.tcl``)
that knows only these commands:

======================================= ==========================================
command                                 effect
======================================= ==========================================
``eco_metal_only 1``                    declares the change metal-only; first, once
``eco_disconnect INST PIN``             takes the pin off its net
``eco_connect INST PIN NET``            puts a free pin on the net; a new name makes a net
``eco_size INST MASTER``                new master; refused under ``eco_metal_only 1``
======================================= ==========================================

Any other command, such as a cell creation or a move, stops the read. Plain
Tcl (``set``, ``foreach``) may be used. Instance, pin and net names are those
of the base's final netlist. A change is made on spare cells
(``spare_<cluster>_<kind>_<n>``): disconnect the spare's inputs from their
tie cell, connect them to the wanted nets, connect its output to a new net,
and move the loads onto that net.

A functional change also has ``rtl.patch``: a ``git diff`` from the
project's root of files in ``rtl/``, ``tb/`` and ``design.json``. The
frozen RTL and bench stay as committed, so that make rebuilds the base;
``make eco-src-top`` applies the patch to a copy in
``build/lpm_top/eco/NAME/src`` and points the copy's ``design.json`` at the
copy (``scripts/flow/eco_design.py``), and ``make eco-synth-top``
synthesizes the copy as the base is synthesized. Sign-off then proves the
changed layout against that netlist and runs the bench on the copy.

A change made for one base lists that base's final DEF and netlist in
``base.sha256`` (``sha256sum`` format, paths from the project's root). The
ECO run checks them before its first stage and stops if the rebuilt base
differs. A change that puts a spare flop on a scan chain lists it in
``scan.txt`` as ``after PREVIOUS NEW``; ``scripts/flow/eco_scan_order.py``
writes the variant's chain file from the flow's, which the scan benches
hold the traced chains to.

Release 1.3's change
====================

``status_overrun`` was the change of release 1.3 of ``lpm_top``: the
sticky bit ``STATUS.result_overrun`` and the ID's revision byte 0x02,
built from 14 spares of the top's clusters c05 and c06 on release 1.2's
base. Its function is now part of ``rtl/`` and ``design.json``, and the
whole build, sign-off included, takes the top from ``rtl/``. The folder
stays as the record of release 1.3; no target applies it by default, and
it no longer applies: ``patch`` finds its RTL change already in ``rtl/``,
and ``base.sha256`` lists release 1.2's final DEF and netlist, so an ECO
run on another base stops before its first stage. Release 1.3 is rebuilt
from its commit, 109d95a. Its files:

==================== ===================================================
file                 content
==================== ===================================================
``change.tcl``       the spare cells' connections
``rtl.patch``        the RTL, bench and design description of release 1.3,
                     as a diff from release 1.2's
``base.sha256``      release 1.2's final DEF and netlist of the top
``scan.txt``         the new flop's place on scan chain 1
==================== ===================================================

Two wrong copies of the description, ``tests/cases/eco/wrong_address`` and
``tests/cases/eco/base_layer_swap``, are the bad inputs that sign-off's
``equiv`` and ``frozen`` checks were seen to fail on (run record
``runs/eco_release_1_3.rst``). They are records too
(``tests/cases/eco/README.rst``).

The trials ``band_nand2_clone`` and ``top_inv_clone`` ran on release
1.2's and release 1.4's layouts and were re-targeted to release 1.5's,
with names taken from each base's final netlist; the descriptions now
name cells and nets of release 1.5's netlists (``runs/eco_trials.rst``).
eco-trial-band-4 and eco-trial-top-4 passed the frozen subset, 6 of 6
checks PASS each, with 0 cells changed, 5 and 4 nets rerouted, and the
worst slacks of the bases' own sign-off (setup +43.1 and +24.9 ps at SS,
hold +8.7 and +9.5 ps at FF). The
targets run a description on any base, but on a base synthesized again
its names may belong to other cells, so a trial on a new base takes its
names from that base's final netlist first. The partition's layout is
still release 1.5's, so ``band_nand2_clone`` applies to it. The top was
synthesized and laid out again after release 1.5 (top-route-11), and
``top_inv_clone`` names cells of release 1.5's top: it runs at commit
7ef8963, and no target or CI step runs it on the present top.
