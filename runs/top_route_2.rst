===========
top-route-2
===========

Second back end of ``lpm_top`` (``make back-end-top``, 6 threads, 1 to 3.5
minutes a rebuild from the stage that changed), on the partition of
band-route-2. Four changes, each after a reading of the last run:

1. **Bumps.** The VSS lattice, shifted half a pitch from the VDD lattice,
   had 55 bumps against 72. The two lattices are now centred on the die
   together: 72 bumps each, 40 um apart per rail.
2. **Drop at the partitions.** With the bumps alone, signoff's ``ir`` at
   the top still read 10.7 mV (1.53%) VDD and 13.4 mV (1.91%) VSS, the
   worst points at the partitions' centres, while the top's own cells 50 um
   away read 0.1 to 2.5 mV. The EM currents of that run show why: each
   partition's 58 mA per rail leaves the top's M7 vias and runs along the
   partition's M6 stripes to one node at the middle of each stripe, up to
   2 mA in the last 2.3 um of M6; the analysis draws a block's current at
   the middle of each pin shape. A scratch analysis with every M9 strap as
   an ideal source still read 7.8 mV VDD, so the bumps and the M8/M9 mesh
   were not the cause.

   * Tried first: M7 straps of 0.288 um every 2.7 um a net (same metal
     share), offset so that every partition's centre line lay within
     1.026 um of a strap of each net. The drop got worse on VDD (12.7 mV at
     ``u_band3``): the centred lattices move the VDD bumps west, and the
     drop now followed the distance from each centre line to the nearest
     bump column. Reverted.
   * Kept: the partition's abstract describes each M6 supply stripe as
     2.7 um segments overlapping by 0.1 um (``scripts/flow/supply_segments.py``),
     the same metal, so the analysis draws the current along the stripes as
     the partition's cells do. Top, ``signoff --only ir``: 2.7 mV (0.39%)
     VDD and 3.0 mV (0.42%) VSS, 1.0 to 1.9 mV at the partitions.
3. **Clock.** Extracted after routing, the partition pins came out about
   7 ps earlier against the top's flops than on the estimates that the
   balance uses, and the top's flops ran from 10.4 ps early to 23.4 ps late
   against the partitions' mean, over the plan's 20 ps. The pins are now
   balanced 6 ps later than the top's flops' mean
   (``LPM_BAND_PIN_LEAD_PS``): -16.1 to +17.5 ps in the flat clock report.
4. **Slew.** The first whole sign-off run of this layout read one pin at
   326.5 ps of slew at SS, behind a BUFx4 driving a 185 um net, which the
   flow's own extraction had under 320 ps. The repair after detailed routing
   now makes buffers stronger up to 304 ps: 4 buffers changed.

Final stage of the flow (its extraction):

==================================== ===========================
figure                               value
==================================== ===========================
setup SS / FF                        0.0 (lockup latch) / +158.6 ps
hold SS / FF                         +29.4 / +9.6 ps
partition clock pins                 276.9 to 282.3 ps
mean partition flop arrival          490.7 ps
top flops                            476.3 to 510.0 ps
insertion max                        510.0 ps
whole-domain skew                    33.6 ps
hold buffers                         3,009 cells, 4.46% of area
SLVT                                 4.1% of cells
channels                             10.37 to 10.80 um
insertion at the port registers      486.1 ps (``constraints/lpm_top_insertion.tcl``)
==================================== ===========================

Global route ends with 2 tracks over the derated capacity on 2 gcell edges,
none short of real tracks; detailed routing is clean.

A variant build of this change, in a second build folder with the
partition's build folder linked into it, rebuilt the partition's final stage
and GDS in place. The GDS then differed from the signed-off one, and the
top's next sign-off run took the partitions' power as zero. The partition's
sign-off was run again on the rebuilt GDS (same figures), and variant
builds now keep out of the partition's folder.

Sign-off (top-signoff-1, ``signoff run signoff/lpm_top.toml -j 10
--record``, 25 minutes): SIGNOFF PASS, 30 checks. Setup 0.0 ps at SS on a
lockup latch into ``u_band0`` (the latch borrows) and +160.9 ps at FF; hold
+29.1 ps at SS and +9.4 ps at FF; static drop 0.39% VDD and 0.42% VSS;
330.4 mW with each partition at its own run's 40.54 mW; DRC clean on 245 of
the 1,225 windows that sign-off drew. Excerpt in ``signoff/lpm_top.txt``.
