===========
top-route-1
===========

Second placement and first back end of ``lpm_top`` on the routed
partition's abstract and views (``make place-top`` then the top's back-end
stages, 6 threads, about 2 minutes from synthesis to GDS).

Placement (top-place-2). After the readout and ingress pipelines were
deepened, the rotator registers landed mid-spine and the crossbar to
partition paths read -141.8 ps. A pre-placement step now puts every register
that drives one column's partition inputs beside its pins and holds it
through timing-driven placement. Worst slack then read +16.1 ps with the real
views, no negative slack.

Back end. A clock trunk runs down the centre channel to the spine; the tree
builder takes the partitions' insertion from their views. Final figures at
the last stage (flow parasitics, extracted per corner):

==================================== ===============
figure                               value
==================================== ===============
setup SS / FF                        0.0 / +167.4 ps
hold SS / FF                         +31.1 / +9.6 ps
shift setup SS, hold FF              +645.5 / +9.6 ps
partition clock pins                 272.1 to 277.4 ps
mean partition flop arrival          473.9 ps
top flops                            452.3 to 479.5 ps
insertion max                        489.3 ps
whole-domain skew                    37.0 ps
hold buffers                         3,271 cells, 4.73% of area
SLVT                                 4.8% of cells
channels                             10.37 to 10.80 um
==================================== ===============

Flat timing across both levels (``make flat-timing``) first missed at FF by
26.7 ps of setup and 161 ps of hold on the DSP ports. The cause was the SDC,
which took the DSP-side widening as 595 ps minus our fast-corner insertion;
with the widening scaled by corner it reads +163 ps and +9.4 ps.

The first whole sign-off run of the top passed slack at every mode and
corner, and failed electrical on one clock gate's test-enable slew (0.81 ns
against 0.32 ns) and gatesim, where the partitions' RTL assertions fired
before the reset reached them (mended since in the RTL, not yet rerun).
