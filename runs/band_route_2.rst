============
band-route-2
============

Second back end of ``lpm_band`` (``make back-end-band``, 6 threads, 1 minute
15 seconds from the floorplan to the views), on the same synthesized
netlist as band-route-1, with two changes:

* The SRAMs' halos and hold-buffer strips were soft blockages, which global
  placement and legalization filled: 297 cells lay in the strips after
  legalization. Global placement takes a placement blockage as density only,
  so hard ones still let 255 cells overlap the thin strips; legalization
  fails on the fixed taps and end cells under a hard blockage (DPL-0033).
  The blockages now stay hard for global placement and, after it, each is
  kept soft to mark the strip and covered by one hard blockage a row around
  the fixed cells (544 row blockages). Legalization leaves the strips and
  halos empty (``keepout_strip_cells`` 0, ``keepout_halo_cells`` 0); the
  clock tree step removes the blockages before hold repair.
* With that placement the tree step's repair met one 0.8 ps setup miss by
  sizing every cell together and swapped 6,163 cells' threshold voltage:
  SLVT rose from 4.1% to 19.4% of the cells. Setup repair there now takes
  ``-few_cells`` and changes 10 cells.

=================== ========== ========= ==================== ========== ============== ======
stage               setup SS   hold FF   insertion (ps)       flop skew  hold buffers   util.
=================== ========== ========= ==================== ========== ============== ======
tree, before repair -0.8       -60.6     248.7 / 251.8 / 259.5 10.8       0              51%
after repair        +6.6       +9.6      same                 10.8       1,649          52%
global route        +12.3      +10.0     242.2 / 248.4 / 254.5 12.4       2,269          52%
final (extracted)   +14.1      +8.9      227.1 / 232.1 / 239.0 11.9       2,269 (5.41%)  52.3%
=================== ========== ========= ==================== ========== ============== ======

Insertion is min / mean / max at the flops, nominal SS. SRAM clock pins read
231.5 to 239.2 ps at the final stage, inside the flops' range. SLVT is 4.6%
of the cells. Global route ends with one track over the derated capacity on
one gcell edge, none short of real tracks; detailed routing is clean.

The abstract's M6 supply stripes are now written as 2.7 um segments
(``scripts/flow/supply_segments.py``), for the top's drop analysis; see
top-route-2.

Sign-off (band-signoff-2, ``signoff run signoff/lpm_band.toml -j 4
--record``): SIGNOFF PASS, 27 checks, setup +33.8 ps at SS, hold +8.7 ps at
FF, static drop 0.40% VDD and 0.48% VSS, 40.5 mW, 8.5 minutes. Excerpt in
``signoff/lpm_band.txt``.
