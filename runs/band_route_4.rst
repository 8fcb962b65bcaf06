============
band-route-4
============

Fourth back end of ``lpm_band`` on the 54% outline, with the core's M5 straps
at 2.7 um in place of 5.4 um, and its sign-off band-signoff-4 on commit
53925f7.

Cause
=====

On band-signoff-3 the partition's own static drop was 0.508% of VDD against
its planned share of 0.5%. The drop was not spread over the partition. The
average was 0.33 mV, the worst 3.55 mV, and the worst cells sat together at
the west end of one row, beside the capture SRAM:

::

    sram_clock_41353,VDD,M1,38.1240,48.8700,0.696446
    hold1839,VDD,M1,37.6650,48.8700,0.696466
    PHY_EDGE_ROW_172_2_Left_171,VDD,M1,37.4760,48.8700,0.696467

``sram_clock_4`` is the capture SRAM's clock driver (BUFx16f), placed beside
the SRAM's clock pin at the end of a row that starts at the SRAM's halo. The
core grid's straps stop at the SRAM's grid, so the nearest VDD strap on M5
was 3.7 um to the east, and the row's M1 and M2 rails carried the driver's
current that far. The next spot, at the banks' drivers, was at 2.1 mV.

Fix
===

The core grid's M5 straps now stand 2.7 um apart (``flow/lpm_band/pdn.tcl``).
Every row end beside an SRAM is then within 2.7 um of a strap of each rail.
The outline is unchanged, since its width keeps its remainder modulo 5.4 um,
twice the new pitch.

Results
=======

============================= ================ ================
figure                        band-signoff-3   band-signoff-4
============================= ================ ================
drop, VDD                     0.508%           0.322%
drop, VSS                     0.479%           0.428%
worst VDD spot                sram_clock_4     u_partner_ram
setup, SS                     +20.2 ps         +46.2 ps
hold, FF                      +9.0 ps          +9.3 ps
power on the workload         40.6 mW          41.0 mW
global route overflow         0                0
detailed route violations     0                0
SLVT share (``make reports``) 4.5%             16.8%
============================= ================ ================

Global routing lost 3.6% of the M3 and 7.6% of the M5 capacity to the
straps and their via stacks. It still ended with no overflow, at 102% in its
tightest area against 98% before. Both sign-off runs were SIGNOFF PASS with
30 checks.

The partition's timing views changed with the new tree inside it, and the
top moved with them (top_route_4.rst). The SLVT share rose from 4.5% to
16.8% of the cells. It stays under the 28% limit. We did not look into which
repair step swapped the cells.
