============
band-route-1
============

First back end of ``lpm_band``: clock tree, repair, global and detailed
route, fill, GDS and one-corner views (``make back-end-band``, 6 threads,
about 1.5 minutes), then a whole sign-off run (6.5 minutes).

=================== ========== ========= ==================== ========== ============== ======
stage               setup SS   hold FF   insertion (ps)       flop skew  hold buffers   util.
=================== ========== ========= ==================== ========== ============== ======
detailed placement  +40.8      n/a       n/a                  n/a        0              50.4%
tree, before repair +15.4      -62.8     227.6 / 233.9 / 247.9 20.3      0              51.0%
after repair        +8.4       +10.0     same                 20.3       1,714 (4.36%)  52.1%
global route        +13.3      +10.0     225.5 / 231.4 / 242.7 17.2      2,313 (5.47%)  52.3%
final (extracted)   +16.9      +6.3      209.8 / 215.0 / 224.5 14.6      2,313 (5.47%)  52.3%
=================== ========== ========= ==================== ========== ============== ======

Insertion is min / mean / max at the flops, nominal SS. SRAM clock pins read
217.5 to 223.4 ps at the final stage, inside the flops' range.

What failed on the way, and the fix that followed:

* Hold buffers took 9.1% of the cell area with BUFx2 alone, against the 10%
  cap. They sit on about 300 port inputs (the -35 ps cross-level budget) and
  about 500 SRAM inputs. Freeing the kit's HB delay cells for hold repair
  brought it to 5.47%.
* The SRAM clock pins were 15 ps late with one buffer on the leaf's parent
  net, because of its long wire. A second buffer, placed and sized by a small
  search, balances them with the flops.
* ``-max_skew 30`` gave 31 to 41 ps of flop skew; 20 is used.
* 57 M4 spacing faults between the abutted supply bars of the partner buffer
  and bank X, not counted by the router. The two SRAMs now stand 0.216 um
  apart.
* ``xi_data[8]`` hold fell from +10 ps at global route to +0.6 ps once
  extracted. A repair after detailed routing now runs.
* The first sign-off run failed hold in shift at FF by 1.45 ps on three
  ``scan_en`` to SE endpoints that func timing never sees. A hold repair under
  the shift constraints broke func setup (-62 ps) and was dropped; two delay
  cells and a BUFx8 at the root of the scan enable tree mended it.

The sign-off run then passed 27 checks, among them bench, coverage, mutants,
gatesim, equiv, rtl, crossings, slack, clocks, electrical, sdc, ir, drc and
lvs, with setup +40.6 ps at SS, hold +6.3 ps at FF, clock latency 205.8 ps,
skew 15.2 ps and a static drop of 0.47%. Only ``record`` failed, since no
figures had been recorded yet. That run's bench used only its default run;
the full list of bench runs was added afterwards.
