===============
top-hold-corner
===============

The top's repair hooks now repair hold to the DSP outputs at FF with FF's
own D. Two builds of ``lpm_top`` in one work tree compare them:
hold-corner-before (commit 84b8192, hooks unchanged) and hold-corner-after
(the change of commit d5fc721). Both are test builds of this work tree's
RTL and are no release layout; the run table gets no row.

Cause
=====

The top's SDC widens the DSP ports by D (``doc/constraints.rst``, section
DSP interface): the ingress inputs' ``-max`` by +D and the outputs'
``-min`` (``ig_ready``, ``snap_req``) by -D. With several corners loaded it
takes D at the slow corner, since OpenSTA keeps one delay a port for all
corners. ``flow/lpm_top/cts_repair.tcl`` and ``flow/lpm_top/route_repair.tcl``
source it in sessions with ``CORNERS = slow fast``, and
``scan_enable_hold`` in ``flow/lpm_top/scan_enable_hold.tcl`` sources it
again after the shift constraints. ``repair_timing`` then padded hold to
the two outputs at FF against the slow corner's D.

Change
======

* ``constraints/lpm_top.sdc`` reads ``::dsp_hold_corner``. Where it names a
  loaded corner other than the slow one, and the slow corner is loaded
  too, the outputs' ``-min`` takes D at the named corner, computed as a
  session of that corner alone computes it: its own mean insertion times
  (595 ps / the insertion file's slow figure - 1). The inputs' ``-max``
  keeps the slow corner's D. Unset, empty, naming the slow corner or a
  corner that is not loaded, and in every one-corner session, the SDC
  gives what it gave before.
* ``cts_repair.tcl`` and ``route_repair.tcl`` set the variable to the last
  of ``CORNERS`` (``fast``) before they source the SDC, and print both D
  (FLW-0966, FLW-0967). ``scan_enable_hold`` reads the func SDC again
  under the same variable; shift has no D.

Why this way
============

D enters setup only through the inputs' ``-max`` and hold only through
the outputs' ``-min``. So one reading of the SDC gives setup repair the
slow corner's D and hold repair the fast corner's, in the same
``repair_timing`` call, with nothing read again between the two repairs.
The other ways were not taken:

* Reading the SDC again with FF's D between setup and hold repair: hold
  repair checks the setup of the paths that it pads, and would then see
  the ingress inputs' setup at SS with FF's D, 37.3 ps too loose on the
  routed layout (116.7 against 79.4 ps), on the very inputs where it pads
  hold at FF.
* Hold repair in a session of the fast corner alone: it would see no setup
  at SS at all.
* A mode per scene (laypnr's ``define_scene -mode``), each with its own
  SDC: this would also repair SS hold with SS's D, but changes how the
  flow loads and writes its constraints in every stage. Not tried.

laypnr takes the first branch of ``/opt/signoff/sdc.tcl``, which defines
``mean_clock_arrival`` and ``at_mean_arrival`` only and wraps no
``set_input_delay``; the change adds no second reading of the SDC in the
hooks, and the ingress inputs keep one clock. An ad hoc laypnr session on
the final layout of hold-corner-before (not kept) read the SDC six times in
turn with the variable unset, ``fast``, empty, ``bogus``, ``slow`` and unset
again: with both corners, ``fast`` alone gave the outputs 79.43 ps and
every other case 116.70 ps on both sides; with one corner, each case gave
that corner's D on both sides (116.70 ps at SS, 79.43 ps at FF), the
figures of the stage reports.
The changed SDC was also read by gatesyn in the plain rebuild below and by
OpenSTA, with the helper's second branch, in the one-corner sessions under
Results.

Hold at SS
==========

With FF's D at SS, hold repair times the outputs at SS against 79.4 ps
instead of SS's own 116.7 ps. SS hold stays covered by the stage reports,
which time SS in a session of its own with its own D
(``flow/lpm_top/report_stage.tcl``), and by sign-off, which does the same.
Paths at SS are slower: hold-corner-after reads +96.2 ps on ``ig_ready``
and +105.2 ps on ``snap_req`` at SS.

The partition
=============

``flow/lpm_band/*`` needs no change: ``constraints/lpm_band.sdc`` has no
delay that depends on the corner. Each port delay is a share of the period
or the fixed cross-level hold; only the reference register is picked at the
corners loaded.

Builds
======

Run 2026-12-24 in this work tree, all thread counts at 4:

* ``make back-end-band``: the partition's back end and views, 1 min 52 s.
* hold-corner-before: ``make final-top`` at commit 84b8192, synthesis to
  the final report, 2 min 48 s.
* hold-corner-after: ``make final-top`` with the change in the work tree
  and ``-o`` on ``synth/lpm_top.v``, ``floorplan.def``, ``placed.def`` and
  ``detail_placed.def``, so that the back end starts from the same placed
  layout (the SDC is an input of synthesis): 2 min 37 s. A plain ``make
  final-top`` at commit d5fc721 then redid synthesis to detailed
  placement and got the same netlist and placed DEFs, byte for byte
  (SHA-256 ``49087b13`` netlist, ``b3a4b139`` detailed placement); the
  stages after kept their stamps.

Results
=======

The flow's stage reports, each corner in a session of its own, with the
flow's own extraction at ``final``; hold buffers are the cells that the
repairs named ``hold*``. Figures in ps unless a unit is given.

============================================ ================== ==================
figure                                       hold-corner-before hold-corner-after
============================================ ================== ==================
D on the outputs in the repair after the     93.8 (SS's)        83.4 (FF's)
tree (FLW-0966)
D on the outputs in the repair after         116.8 (SS's)       79.4 (FF's)
detailed route (FLW-0967)
hold buffers, repair after the tree          1,117              1,117
hold buffers, repair after detailed route    985                983
hold buffers at ``final``                    2,102, 135.20 um2  2,100, 135.04 um2
hold buffers before ``ig_ready``             1 (HB2xp67)        0
hold buffers before ``snap_req``             1 (HB3xp67)        0
hold, FF (worst), ``final``                  +10.16             +10.16
hold, SS (worst), ``final``                  +29.99             +29.99
hold to ``ig_ready``, FF / SS, ``final``     +56.85 / +155.03   +28.18 / +96.19
hold to ``snap_req``, FF / SS, ``final``     +64.38 / +163.12   +33.54 / +105.15
D in the report, FF / SS, ``final``          79.43 / 116.70     79.43 / 116.70
setup, func SS (worst), ``final``            +13.44             +13.44
setup from the ingress inputs, SS, ``final`` +34.73             +34.73
hold, FF / SS (worst), ``cts``               +10.01 / +30.35    +10.01 / +30.35
detailed route violations                    0                  0
============================================ ================== ==================

The repair after the tree changed nothing: at that stage the two D differ
by 10.4 ps, and before it the outputs had +58.22 ps (``ig_ready``) and
+66.39 ps (``snap_req``) of hold at FF with FF's D. The repair after
detailed route started at +1.6 ps on ``ig_ready`` before (its worst end)
and at +6.6 ps on ``u_ingress.e0_data_q[53]`` after; the two outputs lost
their hold buffer each, and 1,921 nets were routed again instead of 1,925.
Of the 46 figures of each stage report, those at ``tree``, ``cts`` and
``grt`` are the same in both builds; at ``final`` only the four output
holds and the cell figures differ (29,424 against 29,422 cells, 4,408.35
against 4,408.19 um2). The
buffers before the outputs were counted in the fan-in of each port in a
laypnr session on each final database (ad hoc, not kept).

An OpenSTA session a corner on the final netlist, the flow's SPEF and the
committed SDC (``sta``, ad hoc, not kept) reads, before and after: hold to
``ig_ready`` +81.70 and +53.11 ps at FF, +166.76 and +107.91 ps at SS; to
``snap_req`` +89.29 and +58.43 ps at FF, +174.72 and +116.76 ps at SS;
worst hold +10.15 ps at FF and +29.97 ps at SS, worst setup +13.00 ps at SS
in both. It takes D as 79.33 ps at FF and 137.53 ps at SS: its mean
insertion at SS is 457.5 ps where laypnr's is 478.3 ps. That gap lies on
the inputs' setup side, which this change leaves as it was; it was not
traced.

Not run: GDS, views, sign-off (whose top run judges the released top).

Open
====

* The hooks now read ``constraints/lpm_top_insertion.tcl`` through the SDC,
  but the clock tree and route stages of ``mk/flow_top.mk`` do not list it
  among their inputs, so a new insertion file does not redo their repairs.
* In a session with both corners the reference register is picked at the
  mean of both, and the repairs read hold to ``ig_ready`` at FF about 11 ps
  higher than the FF stage report (+67.81 against +56.85 ps on the final
  layout of hold-corner-before, with FF's D). An output padded to the route
  repair's 5 ps margin could read below zero in that report; sign-off's
  timer reads that output about 25 ps higher than the report
  (``runs/flow_reports.rst``; +53.11 against +28.18 ps here).
* Sign-off's ``rebuilt`` check holds ``handoff/lpm_top.sdc`` equal to a
  fresh copy of ``constraints/lpm_top.sdc``, so the committed copy must be
  made again (``make handoff-text-top``, then ``make handoff-commit``).
  The top's views are written one corner a session, where the SDC is
  unchanged.
* The hooks now give the top another routed layout wherever hold to the
  two outputs at FF was padded for the slow corner's D, as here. ``make
  release-top`` stops unless the rebuilt base has the checksums of
  ``eco/status_overrun/base.sha256``. hold-corner-before, at 4 threads on
  this work tree's RTL, already had another netlist than those
  (``f3d7ebcf`` against ``87ddbf23``), so that check was not tried here.
