====
Runs
====

One row a run that decided something, failed ones too. Slack is at SS with 5%
OCV in func unless the column says FF; hold is at FF. Each run has a record
beside this file. ``runs/signoff.csv`` holds the figures that sign-off's
``record`` check compares. ``flat_correlation.rst`` is an analysis of
release 1.2's flat timing against sign-off's on one path; it changed no
layout and has no row.

A routed run's figures are those of the flow's last stage, on the flow's
own extraction. A sign-off row gives the global route overflow of the layout
that it judged. Sign-off reports no TNS, so its rows show 0 where the worst
slack is positive. band-signoff-5 judged the layout of band-route-4 again,
on the commit of top-signoff-4. band-release-1.1 and top-release-1.1 are
the release build of commit 3f4808c from a fresh clone, with
``--release``: the layouts came back as those of band-route-4 and
top-route-5. eco-trial-band-1 and eco-trial-top-1 ran the metal-only ECO
stage on scratch copies of those layouts with spare cells added, and
judged the variants with ``--only frozen,equiv,routing,slack,drc,lvs``
(SIGNOFF PARTIAL, all six passing). band-route-5 and top-route-7 hold the
spare cells and are the layouts of release 1.2; eco-trial-band-2 and
eco-trial-top-2 ran the stage on them. band-release-1.2 and top-release-1.2
are the release build of commit 43d769e from a fresh clone, with
``--release``: the layouts came back as those of band-route-5 and
top-route-7. band-route-6 and top-route-8 are the first layouts of release
1.4, with the SRAM clock gates; the power figures of their sign-off runs
are in ``power_1.rst``. top-route-9 is top-route-8 placed again so that the
scan chains are stitched where the port registers stand.
band-release-1.4 and top-release-1.4 are the release build of commit
3ebc3d9 from a fresh clone, with ``--release``: the layouts came back as
those of band-route-6 and top-route-9. The speed-before runs time release 1.4's
layouts at 0.800 ns without a new layout (``speed_1.rst``); the trials and
band-route-7 and top-route-10 are release 1.5's layouts at 0.800 ns
(``speed_2.rst``). band-release-1.5 and top-release-1.5 are the
release build of commit 6d57b8c from a fresh clone, with ``--release``: the
layouts came back as those of band-route-7 and top-route-10. top-route-11
is the top laid out again after three faults at its ports were mended in
its RTL, on the partition of band-route-7 (``port_faults.rst``);
band-signoff-9 judged band-route-7 again beside it. band-release-1.6 and
top-release-1.6 are the release build of commit fcae084 from a fresh
clone, with ``--release``: the layouts came back as those of band-route-7
and top-route-11.

========================= ======== ======================== ========= ========= ========= ========== ===== ============== =============================================
run                       level    stage reached            WNS (ps)  TNS (ps)  hold (ps) overflow   DRC   area (um2)     record
========================= ======== ======================== ========= ========= ========= ========== ===== ============== =============================================
band-place-1              lpm_band global placement         +13.1     0         n/a       n/a        n/a   2,509.6 cells  ``band_place_1.rst``
top-place-1               lpm_top  global placement         -465.1    -20,604   n/a       20 edges   n/a   n/a            ``top_place_1.rst``
band-route-1              lpm_band routed, GDS, sign-off    +16.9     0         +6.3      0          0     10,669.8 core  ``band_route_1.rst``
band-signoff-1            lpm_band SIGNOFF PASS             +40.6     0         +6.3      0          0     3,059.8 cells  ``band_route_1.rst``
top-place-2               lpm_top  global placement         +16.1     0         n/a       n/a        n/a   n/a            ``top_route_1.rst``
top-route-1               lpm_top  routed, GDS              0.0       0         +9.6      0          0     4,367.0 cells  ``top_route_1.rst``
band-route-2              lpm_band routed, GDS              +14.1     0         +8.9      1 edge     0     3,099.8 cells  ``band_route_2.rst``
band-signoff-2            lpm_band SIGNOFF PASS             +33.8     0         +8.7      1 edge     0     3,055.4 cells  ``signoff/lpm_band.txt``
top-route-2               lpm_top  routed, GDS              0.0       0         +9.6      2 edges    0     4,338.8 cells  ``top_route_2.rst``
top-signoff-1             lpm_top  SIGNOFF PASS             0.0       0         +9.4      2 edges    0     4,338.8 cells  ``signoff/lpm_top.txt``
band-route-3              lpm_band routed, GDS              +9.9      0         +9.7      0          0     10,346.4 core  ``outline_54.rst``
band-signoff-3            lpm_band SIGNOFF PASS             +20.2     0         +9.0      0          0     11,246.0 die   ``outline_54.rst``
top-route-3               lpm_top  routed, GDS              +2.9      0         +11.0     2 edges    0     4,326.0 cells  ``top_route_3.rst``
top-signoff-2             lpm_top  SIGNOFF PASS             +13.2     0         +10.4     2 edges    0     116,837.7 die  ``outline_54.rst``
band-route-4              lpm_band routed, GDS              +32.1     0         +8.1      0          0     10,346.4 core  ``band_route_4.rst``
band-signoff-4            lpm_band SIGNOFF PASS             +46.2     0         +9.3      0          0     11,246.0 die   ``band_route_4.rst``
top-route-4               lpm_top  routed, GDS              +5.1      0         +9.7      7 edges    0     4,319.3 cells  ``top_route_4.rst``
top-signoff-3             lpm_top  SIGNOFF PASS             +6.9      0         +9.5      7 edges    0     116,837.7 die  ``top_route_4.rst``
top-route-5               lpm_top  routed, GDS              +17.3     0         -6.8      0          0     4,375.5 cells  ``top_route_5.rst``
band-signoff-5            lpm_band SIGNOFF PASS             +46.2     0         +9.3      0          0     11,246.0 die   ``signoff/lpm_band.txt``
top-signoff-4             lpm_top  SIGNOFF PASS             +25.9     0         +10.0     0          0     116,837.7 die  ``top_route_5.rst``
band-release-1.1          lpm_band SIGNOFF PASS, release    +46.2     0         +9.3      0          0     11,246.0 die   ``signoff/lpm_band_release.txt``
top-release-1.1           lpm_top  SIGNOFF PASS, release    +25.9     0         +10.0     0          0     116,837.7 die  ``signoff/lpm_top_release.txt``
eco-trial-band-1          lpm_band ECO trial, frozen subset +46.2     0         +9.3      n/a        0     n/a            ``eco_trial_1.rst``
eco-trial-top-1           lpm_top  ECO trial, frozen subset +25.9     0         +10.0     n/a        0     n/a            ``eco_trial_1.rst``
top-route-6               lpm_top  routed, GDS              +15.3     0         -10.8     0          0     4,368.6 cells  ``top_route_6.rst``
band-route-5              lpm_band routed, GDS, spares      +18.7     0         +9.0      0          0     3,141.7 cells  ``spare_cells.rst``
band-signoff-6            lpm_band SIGNOFF PASS             +34.8     0         +8.9      0          0     11,246.0 die   ``signoff/lpm_band.txt``
eco-trial-band-2          lpm_band ECO trial, frozen subset +34.8     0         +8.9      n/a        0     n/a            ``eco_trials.rst``
top-route-7               lpm_top  routed, GDS, spares      +18.0     0         +10.9     0          0     4,396.9 cells  ``top_route_7.rst``
top-signoff-5             lpm_top  SIGNOFF PASS             +27.7     0         +10.5     0          0     116,837.7 die  ``signoff/lpm_top.txt``
eco-trial-top-2           lpm_top  ECO trial, frozen subset +27.7     0         +10.5     n/a        0     n/a            ``eco_trials.rst``
band-release-1.2          lpm_band SIGNOFF PASS, release    +34.8     0         +8.9      0          0     11,246.0 die   ``signoff/lpm_band_release.txt``
top-release-1.2           lpm_top  SIGNOFF PASS, release    +27.7     0         +10.5     0          0     116,837.7 die  ``signoff/lpm_top_release.txt``
eco-release-1.3           lpm_top  ECO on release 1.2 base  +27.7     0         +10.5     n/a        0     0 cells added  ``eco_release_1_3.rst``
top-signoff-6             lpm_top  SIGNOFF PASS, 1.3        +27.7     0         +10.5     0          0     116,837.7 die  ``signoff/lpm_top.txt``
band-release-1.3          lpm_band SIGNOFF PASS, release    +34.8     0         +8.9      0          0     11,246.0 die   ``signoff/lpm_band_release.txt``
top-release-1.3           lpm_top  SIGNOFF PASS, release    +27.7     0         +10.5     0          0     116,837.7 die  ``signoff/lpm_top_release.txt``
band-route-6              lpm_band routed, GDS, SRAM gates  +25.8     0         +9.2      0          0     3,124.1 cells  ``band_route_6.rst``
band-signoff-7            lpm_band SIGNOFF PASS, 1.4        +35.4     0         +9.1      0          0     11,246.0 die   ``signoff/lpm_band.txt``
eco-trial-band-3          lpm_band ECO trial, frozen subset +35.4     0         +9.1      n/a        0     n/a            ``eco_trials.rst``
top-route-8               lpm_top  routed, GDS              +24.0     0         +10.4     1 edge     0     4,424.9 cells  ``top_route_8.rst``
top-signoff-7             lpm_top  SIGNOFF PASS             +24.1     0         +10.1     1 edge     0     116,837.7 die  ``top_route_8.rst``
top-route-9               lpm_top  routed, GDS              +13.7     0         +11.1     0          0     4,436.0 cells  ``top_route_8.rst``
top-signoff-8             lpm_top  SIGNOFF PASS, 1.4        +12.2     0         +10.6     0          0     116,837.7 die  ``signoff/lpm_top.txt``
eco-trial-top-3           lpm_top  ECO trial, frozen subset +12.2     0         +10.6     n/a        0     n/a            ``eco_trials.rst``
band-release-1.4          lpm_band SIGNOFF PASS, release    +35.4     0         +9.1      0          0     11,246.0 die   ``signoff/lpm_band_release.txt``
top-release-1.4           lpm_top  SIGNOFF PASS, release    +12.2     0         +10.6     0          0     116,837.7 die  ``signoff/lpm_top_release.txt``
speed-before-band         lpm_band release 1.4 at 0.800 ns   -8.0      -41       +9.1      0          n/a   11,246.0 die   ``speed_1.rst``
speed-before-top          lpm_top  release 1.4 at 0.800 ns   -41.1     -1,270    +10.6     0          n/a   116,837.7 die  ``speed_1.rst``
speed-before-flat         both     release 1.4 at 0.800 ns   -39.6     -2,845    +9.2      n/a        n/a   n/a            ``speed_1.rst``
band-trial-1              lpm_band routed, GDS, 0.800 ns     +13.3     0         +9.6      0          0     11,307 die     ``speed_2.rst``
band-route-7              lpm_band routed, GDS, 0.800 ns     +12.1     0         +8.9      0          0     11,246.0 die   ``speed_2.rst``
band-signoff-8            lpm_band SIGNOFF PASS, 1.5         +43.2     0         +8.7      0          0     11,246.0 die   ``signoff/lpm_band.txt``
top-trial-1               lpm_top  routed, 1.4 RTL           -31.0     n/a       +10.2     0          0     116,837.7 die  ``speed_2.rst``
top-trial-2               lpm_top  routed, trunk 330 ps      +4.4      0         +10.9     0          0     116,837.7 die  ``speed_2.rst``
top-trial-3               lpm_top  routed, new ingress       +25.0     0         +10.6     0          0     116,837.7 die  ``speed_2.rst``
top-route-10              lpm_top  routed, GDS, 0.800 ns     +25.4     0         +10.7     0          0     116,837.7 die  ``speed_2.rst``
top-signoff-9             lpm_top  SIGNOFF FAIL (faults)     +24.9     0         +9.5      0          0     116,837.7 die  ``speed_2.rst``
eco-trial-band-4          lpm_band ECO trial, frozen subset +43.1     0         +8.7      n/a        0     n/a            ``eco_trials.rst``
eco-trial-top-4           lpm_top  ECO trial, frozen subset +24.9     0         +9.5      n/a        0     n/a            ``eco_trials.rst``
band-release-1.5          lpm_band SIGNOFF PASS, release    +43.2     0         +8.7      0          0     11,246.0 die   ``speed_2.rst``
top-release-1.5           lpm_top  SIGNOFF PASS, release    +24.9     0         +9.5      0          0     116,837.7 die  ``speed_2.rst``
top-signoff-10            lpm_top  SIGNOFF PASS, 1.5         +24.9     0         +9.5      0          0     116,837.7 die  ``speed_2.rst``
top-trial-4               lpm_top  routed, mended RTL        +2.8      0         +10.7     0          0     116,837.7 die  ``port_faults.rst``
top-trial-5               lpm_top  routed, trunk of six      +6.4      0         +10.3     0          0     116,837.7 die  ``port_faults.rst``
top-route-11              lpm_top  routed, GDS, hold trim    +19.3     0         +10.3     0          0     116,837.7 die  ``port_faults.rst``
band-signoff-9            lpm_band SIGNOFF PASS              +43.2     0         +8.7      0          0     11,246.0 die   ``port_faults.rst``
top-signoff-11            lpm_top  SIGNOFF PASS              +25.1     0         +9.5      0          0     116,837.7 die  ``signoff/lpm_top.txt``
band-release-1.6          lpm_band SIGNOFF PASS, release    +43.2     0         +8.7      0          0     11,246.0 die   ``signoff/lpm_band_release.txt``
top-release-1.6           lpm_top  SIGNOFF PASS, release    +25.1     0         +9.5      0          0     116,837.7 die  ``signoff/lpm_top_release.txt``
========================= ======== ======================== ========= ========= ========= ========== ===== ============== =============================================
