===========
top-route-3
===========

Third back end of ``lpm_top``, on the partition of band-route-3 at the 54%
outline (die 486.216 x 240.3 um), 6 threads. It took several builds in one
build folder. The folder keeps the logs of the last build only, so the
figures of earlier builds below come from the commit message or the comment
that states them, as the table's last column says.

The top's chain ends changed in this run too, with the func figure that
followed. Both are in ``outline_54.rst``. The clock trunk step stopped on the
new outline with ``FLW-0993`` (no trunk below the clock port), because the
tree branched right at its root buffer. The port's own net now counts as
trunk (commit f515e99).

Global route experiments
========================

Each setting below was tried at the top. None brought global routing to
zero overflow. Overflow counts tracks over the derated capacity, which the
router takes as 67% to 75% of each layer's tracks in the last build.

+------------------------------------+----------------------------+------------------------------+----------------------------+
| setting                            | overflow                   | where                        | source                     |
+====================================+============================+==============================+============================+
| vertical straps on M5 (0.12 um,    | a track over at 3 to 28    | spine, every edge within     | commit 84499b1, comment in |
| pitch 5.4 um), stacks from the M2  | gcell edges on M2, M4 and  | 0.35 um of an M5 strap       | ``flow/lpm_top/pdn.tcl``   |
| rails up to M5                     | M6                         |                              |                            |
+------------------------------------+----------------------------+------------------------------+----------------------------+
| M5 straps at a pitch of 10.8 um    | not zero, no figure kept   | n/a                          | none                       |
+------------------------------------+----------------------------+------------------------------+----------------------------+
| M3 straps (0.09 um, pitch 5.4 um), | 10 tracks over on M4       | along the M6 straps, whose   | comment in                 |
| full via arrays from M3 to M6      |                            | arrays took six M4 tracks    | ``flow/lpm_top/pdn.tcl``   |
| under the M6 straps                |                            | each                         |                            |
+------------------------------------+----------------------------+------------------------------+----------------------------+
| M6 straps 0.16 um wide in place of | not zero, no figure kept   | n/a                          | none                       |
| 0.288 um                           |                            |                              |                            |
+------------------------------------+----------------------------+------------------------------+----------------------------+
| ``PLACE_DENSITY`` 0.42 and 0.40    | not zero, no figure kept   | n/a                          | none                       |
+------------------------------------+----------------------------+------------------------------+----------------------------+
| routability target 1.0             | 10 to 28 tracks over on    | the spine's readout, at      | comment in                 |
|                                    | M2, M4 and M6, a track or  | spots that moved from run to | ``flow/lpm_top/config.mk`` |
|                                    | two on each edge           | run                          |                            |
+------------------------------------+----------------------------+------------------------------+----------------------------+
| routability target 0.9             | 3 tracks on 3 edges        | n/a                          | comment in                 |
|                                    |                            |                              | ``flow/lpm_top/config.mk`` |
+------------------------------------+----------------------------+------------------------------+----------------------------+
| routability target 0.85            | 3 tracks on 3 edges        | n/a                          | comment in                 |
|                                    |                            |                              | ``flow/lpm_top/config.mk`` |
+------------------------------------+----------------------------+------------------------------+----------------------------+
| padding repair after global route  | did not converge, removed  | n/a                          | none                       |
+------------------------------------+----------------------------+------------------------------+----------------------------+
| M3 straps with one-cut stacks on   | a track over at 2 gcell    | readout chain at (274.2,     | global route log and       |
| the M4 tracks, routability target  | edges on M4                | 104.9) um, broadcast taps at | congestion report of the   |
| 0.8, ``PLACE_DENSITY`` 0.50        |                            | (169.9, 119.1) um            | last build                 |
+------------------------------------+----------------------------+------------------------------+----------------------------+

"None" means that no kept log, commit message or comment holds a figure for
that setting, so the table gives none. The last row is the setting kept.
It is ``add_pdn_connect`` from M3 to M6 with ``-max_rows 1 -max_columns 1
-ongrid {M4 M5}`` in ``flow/lpm_top/pdn.tcl``, and ``GLOBAL_PLACEMENT_ARGS =
-routability_target_rc_metric 0.8`` in ``flow/lpm_top/config.mk``.

In the last build the first routes were over on 23,768 edges. After five
rounds of rerouting 27 edges were left, none of them short of real tracks,
and after ten rounds 2. Every edge left has free real tracks, and detailed
routing ends with no violation. Sign-off's routing check of top-signoff-2
found 0 violations, 0 shorts and 0 opens on 31,078 signal nets.

Where the overflow sits
=======================

The congestion report of the last build gives each layer's use of its
derated capacity:

===== ========== ======
layer direction  usage
===== ========== ======
M2    horizontal 28.05%
M3    vertical   15.46%
M4    horizontal 40.90%
M5    vertical   14.40%
M6    horizontal 43.65%
M7    vertical   2.34%
===== ========== ======

The spine runs east to west and carries about 600 horizontal wires (the
Cessnock-LPM specification, Floorplan). Only M2, M4 and M6 run that way.
Over the partitions the top has M7 alone, since the partitions route on M1
to M6, and M7 runs vertically. No east to west wire can leave the spine over
a partition, so the spine's buses share M2, M4 and M6 in the 40.5 um between
the two rows. M4 also holds the one-cut stacks of the supply grid where the
M6 straps cross the M3 straps.

The report written after five rounds lists 26 over edges. All are horizontal
and all lie in the spine, between y = 99.8 and 139.7 um, with 16 of them
between x = 160 and 200 um. The two edges left at the end are both on M4.
We traced the nets that the report lists for them to their pins in the
final layout:

* x 274.17 to 274.74 um, y 104.88 to 105.45 um, 11 nets. They are
  buffered wires of the readout chain, among them those into the OR gates
  in front of ``u_readout.ro_in_q[10]``, ``[14]`` and ``[43]``. Most of the
  readout's cells lie between x = 192 and 391 um.
* x 169.86 to 170.43 um, y 119.13 to 119.70 um, 18 nets on 17 tracks.
  16 of them reach the broadcast's tap registers ``u_bcast.g_tap[1]`` and
  ``u_bcast.g_tap[0]``, and two join buffers only.

Final figures
=============

Last stage of the flow (its extraction):

==================================== ==============================================
figure                               value
==================================== ==============================================
setup SS / FF                        +2.9 / +164.7 ps
worst setup path SS                  ``u_readout.p3_sin_q[9]`` to ``u_readout.m1_rows_q[10]``
hold SS / FF                         +29.5 / +11.0 ps
shift setup SS                       +594.4 ps
setup SS / hold FF at global route   -47.4 / -10.4 ps
partition clock pins                 265.1 to 274.4 ps
mean partition flop arrival          492.3 ps
top flops                            470.0 to 499.6 ps
insertion max                        509.1 ps
whole-domain skew                    39.2 ps
hold buffers                         2,456 cells, 3.58% of area
SLVT                                 5.3% of cells
channels                             10.37 to 10.80 um
scan chains 0 to 7                   819 to 824 top flops each, a lockup latch
==================================== ==============================================

Open
====

Global routing of the top still ends 1 track over the derated capacity on
2 gcell edges of M4. The layout signs off (top-signoff-2), but the overflow
is not zero. The partition ends with none (band-route-3).
