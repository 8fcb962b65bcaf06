============
flow-reports
============

The flow's own stage reports of ``lpm_top`` timed again, one corner a
session, on the routed layout of top-route-5 (commit b4cefee), and the
global route rules of both levels made to print the router's final
overflow. The layout is unchanged, so the run table gets no row. Sign-off
was not run; its figures below are those of top-signoff-4.

Cause
=====

The top's stage report loaded both corners (``CORNERS = slow fast``) in one
session. The top's SDC widens the DSP ports' delays by D, which it takes
for the corner loaded (``doc/constraints.rst``, section DSP interface).
OpenSTA keeps one port delay for all corners, so with both loaded the SDC
took the slow corner's D (134.7 ps) at FF too, where sign-off applies
80.4 ps. The flow's final report of top-route-5 read -6.8 ps of hold at FF
on ``ig_ready`` for that reason.

Change
======

* ``flow/lpm_top/report_stage.tcl`` checks that one corner is loaded, reads
  the design without the stage's SDC (which names the slow libraries) and
  then the committed constraints, before and after the tree as sign-off
  reads them. It writes ``figures_<corner>.json``, the paths of that
  corner, and a new item ``dsp_ports_<corner>``: the D applied, the worst
  setup from the ingress inputs and the worst hold to ``ig_ready`` and
  ``snap_req`` (paths in ``dsp_ports_<corner>.rpt``).
* ``top_report`` in ``mk/flow_top.mk`` runs one session a corner
  (``CORNERS=slow``, then ``CORNERS=fast``) for every stage report, and
  ``scripts/flow/stage_figures.py`` merges them into ``figures.json``, with
  the same keys as before. A corner without its figures fails the step.
* The final report's inputs include ``constraints/lpm_top_insertion.tcl``,
  from which the fast session takes D.

Only the final report step was run on the existing build, by calling
``top_report`` through ``make --eval`` (``final``, ``6_final.odb``,
``extracted``), 4 threads: 12 s for both sessions.

Results
=======

Final report of the layout of top-route-5, in ps. "Both corners" is the
flow's report of top-route-5; "one a session" is this run.

=================================== ============== ============== ==============
figure                              both corners   one a session  top-signoff-4
=================================== ============== ============== ==============
D applied, SS / FF                  134.7 / 134.7  134.7 / 79.4   136.3 / 80.4
setup, func SS (worst)              +17.3          +22.9          +25.9
hold, func FF (worst)               -6.8           +10.0          +10.0
hold to ``ig_ready``, FF            -6.8           +48.5          +73.3
hold to ``snap_req``, FF            +4.2           +59.5          +81.7
setup from the ingress inputs, SS   +25.4          +24.6          +25.9
setup, func FF (worst)              +166.3         +214.7         n/a
shift hold, FF                      +10.0          +10.0          n/a
=================================== ============== ============== ==============

The worst FF hold is now the path that sign-off names,
``u_mgmt_if.rdata_q[25]`` to ``u_mgmt_if.rdata_q[24]/SI``, at +10.0 ps.
The worst SS setup moved from the output setup of ``snap_req`` (+17.3 ps)
to ``u_readout.ring_zero_q[2]`` into ``u_readout.g_ring[2].entry_q[31][15]``
(+22.9 ps): the register that the port delays count from is picked at the
mean arrival of the corners loaded, ``u_readout.g_ring[0].entry_q[3][3]``
with both and ``u_readout.result_q[18][10]`` at SS alone, whose common path
with the launch gives 29.6 ps of pessimism credit against 23.1 ps.

Hold to ``ig_ready`` at FF is positive, but 24.8 ps below sign-off's. In
the flow's timer the output's -D counts from the reference register's
late clock arrival (287.5 ps, less 13.7 ps of common-path credit). An
OpenSTA session (``sta``, one corner, ad hoc and not kept) on the same
final netlist, FF SPEF and committed SDC counted it from the early arrival
of its reference register (252.2 ps, no credit) and read +70.2 ps on
``ig_ready``, +81.2 ps on ``snap_req`` and +10.0 ps worst, with D at
79.3 ps. The flow's reports are left in the flow's timer; their
``ig_ready`` figure reads low by that much.

The clock tree and global route reports of the same build, timed again the
same way (17 s), changed as follows: at ``cts``, setup at SS went from
+2.7 to -4.3 ps on the output setup of ``ig_ready``, where the reference
register changed (``u_bcast.e1_data_q[8]`` with 31.1 ps of credit, against
``u_readout.g_ring[3].entry_q[0][4]`` with 24.0 ps); hold at FF stayed
+10.0 ps. At ``grt``, setup at SS stayed +6.2 ps and hold at FF went from
-2.4 to -2.5 ps. The back end's repairs still run with both corners in one
session, as before.

The partition
=============

``constraints/lpm_band.sdc`` has no delay that depends on the corner; only
the reference register of its port delays is picked per session. The same
change, applied to ``flow/common/report_stage.tcl`` and ``band_report`` and
run on the final layout of band-route-4, read setup +32.2 ps at SS and
hold +8.1 ps at FF, against +32.1 and +8.1 ps with both corners in one
session, and every other figure within 0.01 ps. The change was taken back:
the partition's reports keep one session.

Global route overflow
=====================

The global route rules printed the last GRT-9038 line of ``grt.log``. The
router prints that line after each iteration but the last, so it can be an
earlier iteration's. They now print the Total row of the router's final
congestion report (GRT-0096), with the gcell edges of its GRT-9010 line
where overflow remains (``scripts/flow/grt_overflow.py``); a log without
that report fails the stage. On the logs of the current build:

========== ============================================ ======================================
level      last GRT-9038 line (printed before)          final congestion report (printed now)
========== ============================================ ======================================
lpm_top    1 track on 1 gcell edge (iteration 4 of 5)   0 tracks on 0 gcell edges
lpm_band   2 tracks on 2 gcell edges (iteration 1 of 2) 0 tracks on 0 gcell edges
========== ============================================ ======================================

The case with overflow left comes from an ad hoc global route of
band-route-4's ``4_cts.odb`` with 60% layer adjustment and 3 iterations:
the GRT-9010 line and the final report both gave 2,429 tracks on 2,349
gcell edges. Excerpts of these logs are the cases of
``tests/checks/test_grt_overflow.py``.
