================
flat-correlation
================

Release 1.2's flat timing (``make flat-timing``) read +18.5 ps of setup at
SS in func on a path inside the top, ``u_readout.cyc_q[5]$_SDFFE_PP0P_`` to
``u_readout.phi_q[15]$_DFFE_PP_``. Sign-off's timing of the top,
top-signoff-5, read +27.7 ps (27.736 ps) on the same path. This record
finds where the two differ. The layouts are unchanged, so the run table
gets no row. Sign-off was not run.

Cause
=====

All 9.24 ps come from the top's parasitics. Flat timing reads the flow's
extraction, ``6_final.spef``, which laypnr's extractor wrote in the flow's
final step. Sign-off extracts the same layout again with OpenROAD's
extractor. Both use the platform's ``rcx_patterns.rules``. With sign-off's
SPEF of the top in place of the flow's, and nothing else changed, flat
timing reads +27.74 ps on this path (flat-corr-2). Every stage then agrees
with sign-off's report within 0.09 ps, and every load to the 0.0001 fF
printed.

With the same SPEF, both timers give the same clock arrivals, uncertainty
(25 ps), CRPR and setup time. The libraries, corner, derates (0.95 early
and 1.05 late, from the committed SDC) and input slew therefore act alike
in both. The partition's Liberty view, which sign-off reads in place of
the partition's netlist, does not touch this path: none of its clock
stages drives a partition pin.

The two extractions differ over the whole design, not only on this path.
The flow's extraction has more capacitance (short nets most), and slightly
less resistance:

================================ ============= ======== =========
figure (SS files)                flow (laypnr) sign-off flow over
================================ ============= ======== =========
top: nets in both                31,305        31,305
top: total capacitance           85.29 pF      77.30 pF +10.3%
top: nets under 0.5 fF           16,124 nets            +25.1%
top: nets of 0.5 to 2 fF         6,139 nets             +15.9%
top: nets of 2 fF and more       9,042 nets             +9.2%
top: median net resistance                              -1.7%
partition: nets in both          24,486        24,486
partition: total capacitance     18.57 pF      16.97 pF +9.4%
partition: median net resistance                        -2.0%
================================ ============= ======== =========

Net sizes are sign-off's. The capacitance rows compare sums over the nets
of the row, and the resistance rows give the median of the nets' ratios.
The flow's top SPEF also holds 18 unconnected register-port inputs
(``reg_addr[0:1]``, ``reg_wdata[31:16]``), which sign-off's file leaves
out. They carry only pin capacitance and load nothing.

This is a difference between two extractors. The flat scripts read the
file that ``mk/flat.mk`` names for them, and they are left as they are.
Sign-off's extraction can be timed flat through the make variables
``FLAT_TOP_SPEF_ss``, ``FLAT_TOP_SPEF_ff``, ``FLAT_BLOCK_SPEF_ss`` and
``FLAT_BLOCK_SPEF_ff``, as the runs below do.

Port paths differ for a second reason, which does not touch this path
(section Port paths).

Release 1.1's gap of 4.7 ps (flat +21.2 ps, top-signoff-4 +25.9 ps)
compared two different paths. Flat timing's worst path started at
``ig_data[82]``, and sign-off's at ``ig_sof``. Both were input paths, on
which both causes act, with opposite signs on some. In release 1.2 both
timers name the same register path, and the extractors alone set the gap.
Release 1.1's layouts were not timed again. The flat timing scripts and
the flat targets of ``mk/flat.mk`` did not change between the two
releases; two other targets were added.

Runs
====

Each run is ``make -j4 flat-timing FLAT_THREADS=1`` with ``BUILD`` and
``FLAT_BUILD`` in this work's own build folder. It reads copies of release
1.2's final netlists and SPEF files (band-route-5, top-route-7) and the
committed constraints. The runs differ only in their parasitics:

=========== ====================================== =========================================
run         top SPEF (SS and FF)                   partition SPEF (SS and FF)
=========== ====================================== =========================================
flat-corr-1 flow's ``lpm_top_ss.spef``             flow's ``lpm_band_ss.spef``
flat-corr-2 top-signoff-5's ``parasitics/SS.spef`` flow's ``lpm_band_ss.spef``
flat-corr-3 top-signoff-5's ``parasitics/SS.spef`` band-signoff-6's ``parasitics/SS.spef``
=========== ====================================== =========================================

Each level's SS and FF files hold the same extraction in both flows,
since ASAP7 has one set of rules. Each session took 213 to 252 s. Every
session had 0 unannotated nets and 294 unclocked registers, which are the
spare flops.

The stage tables come from ``report_checks -format full_clock_expanded``
in ``sta`` sessions that read the same inputs as flat-corr-1 and
flat-corr-2, through ``flat_load`` and ``flat_constrain`` of
``scripts/flat/flat_design.tcl``. These sessions were ad hoc and are not
kept. Sign-off's figures come from its ``timing/func/SS/setup.rpt``,
printed to 0.1 ps, and its ``report.json``.

Results
=======

Worst slack in ps. Sign-off times the top with the partition's Liberty
views, so its hold figures cover paths at the top only. Flat timing's worst
hold lies inside a partition.

======================= =========== =========== =========== =============
figure                  flat-corr-1 flat-corr-2 flat-corr-3 top-signoff-5
======================= =========== =========== =========== =============
setup, func SS          +18.50      +27.74      +27.74      +27.74
hold, func SS           +28.83      +28.82      +28.15      +33.52
setup, func FF          +214.29     +211.72     +211.66     +212.44
hold, func FF           +8.99       +8.99       +8.94       +10.53
setup, shift SS         +575.80     +583.43     +583.43     +583.43
setup, shift FF         +724.50     +728.17     +728.17     +728.17
worst cross-level, SS   +99.97      +134.63     +139.01     n/a
======================= =========== =========== =========== =============

flat-corr-1 gives release 1.2's flat figures again, to the hundredth of a
ps. With sign-off's top SPEF, flat setup equals sign-off's in func SS,
shift SS and shift FF.

Func FF is left 0.72 ps short, on the same path as sign-off's,
``u_seq.port_round_q[15]$_SDFFE_PP0P_`` to ``u_band5_scan_lockup/D``. The
whole 0.72 ps sits on one capture stage, ``clkbuf_leaf_2_clk_core/Y``,
with the same load (9.3790 fF): 25.70 ps flat against 26.4 ps in sign-off.
That net also drives ``u_band5``'s clock pin, which sign-off reads from
the partition's Liberty view and flat timing from its netlist.

The path, stage by stage
========================

The path in ps, at func SS. flat-corr-1 uses the flow's extraction, and
flat-corr-2 uses sign-off's extraction of the top in the flat timer.

===================================== ============= =========== =========== =========
item                                  top-signoff-5 flat-corr-1 flat-corr-2 1 minus 2
===================================== ============= =========== =========== =========
launch clock arrival at CLK           496.00        493.63      495.97      -2.34
clock-to-Q                            77.20         78.01       77.26       +0.76
data cells and wires, QN to D         680.00        688.53      680.01      +8.52
data arrival                          1253.20       1260.17     1253.23     +6.94
capture clock latency (edge 853.333)  437.87        435.88      437.86      -1.98
clock uncertainty                     -25.00        -25.00      -25.00      0.00
CRPR                                  +45.80        +45.56      +45.84      -0.28
library setup time                    -31.10        -31.10      -31.06      -0.04
slack                                 +27.7         +18.50      +27.74      -9.24
===================================== ============= =========== =========== =========

On this path the clock's differences cancel, to +0.08 ps of slack. The
launch is 2.34 ps earlier, the capture 1.98 ps earlier, and CRPR 0.28 ps
smaller. The data path is 9.28 ps slower from CLK to D, and it carries the
gap.

Its 22 nets hold 11.37 fF of wire in the flow's extraction, against 9.89
fF in sign-off's (+15.0%; from +4% to +59% a net). Their resistance is 2.1%
lower. Each stage's load, with the pins, is 0.4% to 10.0% higher, and each
stage gains 0.1 to 1.5 ps.

A stage is the wire to the cell's input plus the cell's arc, as sign-off's
report prints it. Loads are given as flat-corr-1 / top-signoff-5. Those of
flat-corr-2 equal sign-off's.

====================================== ==================== ================= ============= =========== =========== =========
stage (output pin)                     cell                 load (fF)         top-signoff-5 flat-corr-1 flat-corr-2 1 minus 2
====================================== ==================== ================= ============= =========== =========== =========
``u_readout.cyc_q[5]$_SDFFE_PP0P_/QN`` SDFHx4_ASAP7_75t_L   12.6028 / 12.2651 77.20         78.01       77.26       +0.75
``_23447_/Y``                          INVx2_ASAP7_75t_SL   11.0169 / 10.7114 38.40         39.36       38.42       +0.94
``_32741_/Y``                          AO22x1_ASAP7_75t_SL  1.5339 / 1.5209   30.30         30.43       30.26       +0.17
``_32745_/Y``                          NAND2x1_ASAP7_75t_SL 2.2066 / 2.1918   14.00         14.04       13.96       +0.08
``_32774_/CON``                        FAx1_ASAP7_75t_L     1.4959 / 1.4869   35.80         36.01       35.86       +0.15
``_32780_/CON``                        FAx1_ASAP7_75t_L     1.4902 / 1.4840   37.10         37.21       37.09       +0.12
``_32786_/CON``                        FAx1_ASAP7_75t_L     0.6789 / 0.6679   33.80         33.94       33.79       +0.15
``_32792_/Y``                          INVx1_ASAP7_75t_SL   1.6074 / 1.5777   15.50         15.71       15.52       +0.19
``_32793_/CON``                        FAx1_ASAP7_75t_L     1.5287 / 1.5174   37.00         37.16       36.96       +0.20
``_32800_/CON``                        FAx1_ASAP7_75t_L     0.5836 / 0.5647   28.40         28.66       28.41       +0.25
``rebuffer7331/Y``                     BUFx2_ASAP7_75t_SL   2.9750 / 2.8735   29.60         29.91       29.59       +0.32
``_32808_/CON``                        FAx1_ASAP7_75t_L     2.0693 / 2.0446   40.80         41.15       40.81       +0.34
``_32814_/CON``                        FAx1_ASAP7_75t_L     1.6962 / 1.5572   41.60         43.15       41.64       +1.51
``_32820_/Y``                          INVx1_ASAP7_75t_SL   1.7951 / 1.7147   22.30         23.11       22.31       +0.80
``_32821_/CON``                        FAx1_ASAP7_75t_L     2.1290 / 2.1002   34.50         35.11       34.51       +0.60
``_32842_/Y``                          OA332x1_ASAP7_75t_SL 2.0664 / 1.9539   49.50         50.26       49.48       +0.78
``_32843_/CON``                        FAx1_ASAP7_75t_L     2.1244 / 2.0817   43.80         44.41       43.73       +0.68
``_32847_/Y``                          MAJx2_ASAP7_75t_SL   2.4461 / 2.3778   35.50         35.79       35.51       +0.28
``_32853_/Y``                          MAJx2_ASAP7_75t_L    2.0962 / 2.0777   32.40         32.64       32.46       +0.18
``_32861_/Y``                          MAJx2_ASAP7_75t_L    1.6591 / 1.6301   30.70         30.86       30.71       +0.15
``_32863_/Y``                          XOR2x1_ASAP7_75t_L   0.4220 / 0.4009   22.80         22.96       22.78       +0.18
``_32864_/Y``                          AO22x1_ASAP7_75t_L   0.6927 / 0.6296   26.20         26.63       26.17       +0.46
``u_readout.phi_q[15]$_DFFE_PP_/D``    SDFHx2_ASAP7_75t_R                     0.00          0.06        0.05        +0.01
====================================== ==================== ================= ============= =========== =========== =========

The clock tree, stage by stage, launch and capture, in ps. The two
branches share the tree up to ``clkbuf_6_4_0_clk_core``, which gives the
CRPR. Loads are the late ones of the row's own stage, as flat-corr-1 /
top-signoff-5, except on the two rows of the capture branch, where they
are the early ones.

In the flow's extraction the upper tree's long nets carry less capacitance
(``clknet_0_clk_core`` 24.36 fF against 25.77 fF), so the wire on that net
to ``clkbuf_1_1__f_clk_core/A`` takes 12.53 ps at launch against 15.20
ps. The leaves carry more (``clknet_leaf_115_clk_core`` 2.26 fF against
1.86 fF).

============================== ============= =========== ============= =========== =================
buffer (output pin)            launch        launch      capture       capture     load (fF)
                               top-signoff-5 flat-corr-1 top-signoff-5 flat-corr-1
============================== ============= =========== ============= =========== =================
``clk_core`` (input)           6.60          6.63        5.57          5.57        2.8700 / 2.8543
``clock_trunk_18158/Y``        28.30         28.44       25.30         25.39       2.6820 / 2.5919
``clock_trunk_28157/Y``        27.40         27.30       24.40         24.37       3.0755 / 3.0452
``clock_trunk_38156/Y``        27.00         27.15       24.10         24.26       2.8009 / 2.6191
``clock_trunk_48155/Y``        27.80         28.04       24.80         24.98       3.9625 / 3.7269
``clkbuf_0_clk_core/Y``        34.70         35.07       31.10         31.36       26.6804 / 28.0948
``clkbuf_1_1__f_clk_core/Y``   62.80         58.99       55.70         52.39       30.9446 / 31.4921
``clkbuf_2_1_0_clk_core/Y``    46.20         46.21       41.20         41.10       23.3154 / 24.3621
``clkbuf_3_1_0_clk_core/Y``    41.10         39.95       36.60         35.56       1.5909 / 1.5502
``clkbuf_4_2__f_clk_core/Y``   36.10         36.42       32.20         32.44       28.6240 / 29.0066
``clkbuf_5_5_0_clk_core/Y``    39.20         39.15       34.80         34.76       1.7523 / 1.6489
``clkbuf_6_4_0_clk_core/Y``    36.70         36.95       32.30         32.56       16.5296 / 16.3227
``clkbuf_7_13__f_clk_core/Y``  42.00         42.40                                 8.6605 / 8.1740
``clkbuf_leaf_115_clk_core/Y`` 39.70         40.53                                 7.0074 / 6.6030
``clkbuf_7_14__f_clk_core/Y``                            35.60         36.08       8.1295 / 7.5345
``clkbuf_leaf_118_clk_core/Y``                           33.60         34.44       5.5255 / 5.1844
wire to the flop's CLK         0.40          0.40        0.60          0.62
arrival at CLK                 496.00        493.63      437.87        435.88
============================== ============= =========== ============= =========== =================

Capture arrivals are counted from the capture edge at 853.333 ps.

Other paths
===========

The same two kinds of session listed the 2,000 worst setup endpoints at
func SS, one path an endpoint. 2,187 endpoints are in both lists; 521 of
them lie in the top and 1,666 inside a partition. They were set beside
the worst slack of each endpoint in sign-off's ``timing/func/SS/sta.tsv``.

========================== ========= ================= =================
top endpoints              endpoints flat-corr-1 minus flat-corr-2 minus
                                     top-signoff-5     top-signoff-5
========================== ========= ================= =================
register and output paths, 154       -19.65 to +4.14   -0.01 to +3.10
same start as sign-off's             (median -4.84)    (median 0.00)
from input ports           301       -18.15 to +2.42   -3.74 to +0.01
                                     (median -5.55)    (median -3.73)
========================== ========= ================= =================

The other 66 top endpoints are those of the register crossing between
``clk_mgmt`` and ``clk_core``. There, flat timing's list names the path
under ``set_max_delay``, and sign-off's worst at the same endpoint is
another path, on one clock. The two figures are not of one path.

Paths inside a partition move by 0.01 ps at most between flat-corr-1 and
flat-corr-2, which read the same partition SPEF.

The crossbar's cross-level paths move most.
``u_band5/u_xbar_tx.data_q[10]$_DFF_P_`` to
``u_xbar.g_dest[7].data_q[10]$_DFF_P_`` reads +99.97 ps on the flow's
extraction and +148.37 ps on sign-off's. Sign-off times the top's part
from the partition pin ``u_band5/xo_data[10]`` through the Liberty view,
at +147.17 ps. On sign-off's SPEF the data arrive 31.7 ps earlier, the
setup time is 11.5 ps shorter, and the capture clock is 5.3 ps later. The
path runs through four rebuffered crossbar nets. Their capacitance is 13%
to 20% higher in the flow's extraction (``net7817`` 27.59 fF against
23.94 fF), and their slews reach 152 ps against 100 ps.

Port paths
==========

With sign-off's SPEF, every input-port path at the top still reads 3.73
ps less in flat timing than in sign-off, and ``snap_req``'s output setup
3.10 ps more. The committed SDC counts the port delays from a register at
the mean clock arrival, and sets D from the mean:

========================== ========================================== =======================================
figure, func SS            flat session (flat-corr-2's inputs)        top-signoff-5
========================== ========================================== =======================================
mean arrival               466.79 ps                                  461.26 ps (595 ps less D)
D                          134.38 ps                                  133.74 ps
input delay, ``ig_*`` max  474.38 ps                                  473.74 ps
reference register         ``u_band7/g_lane[0].u_lane.p2_im_q[13]``   ``u_bcast.g_tap[0].data_q[75]``
========================== ========================================== =======================================

In the flat session the reference register lies inside a partition, so
the partitions' registers count towards the mean. The session's one scene
has no slow name, so the SDC scales that mean by the committed insertion:
D = 466.79 x (595 / 462.0 - 1). The committed insertion is measured at
the top with the partition's Liberty view (``make insertion-top``), as
sign-off sees the design.

D takes 0.64 ps from each input path. The other 3.09 ps come from counting
from the register inside ``u_band7``, whose arrival and common path with
the capture differ from those of sign-off's reference. ``snap_req``'s
output setup gains about as much (3.10 ps). The worst input path at func
SS, ``ig_data[147]`` into ``u_ingress.e0_data_q[147]``, reads +25.25 ps in
flat-corr-1 and +27.96 ps in flat-corr-2.

The flat scripts source the constraints as they are committed, and the
mean arrival and the reference come from the procedures that they source.
Nothing was changed here.

Not checked
===========

* Why laypnr's extractor gives more capacitance than OpenROAD's from the
  same rules file. Its settings (``set_extraction_version``, coupling
  threshold, ``-cc_model``) were not varied, and the flow's extraction was
  not run again.
* Which extraction is nearer to the silicon. There is no third extractor or
  field solver on the machine for these rules.
* Release 1.1's layouts, which are not in any build here. The reading of
  its 4.7 ps as two different paths rests on the flat report and the
  sign-off excerpt of that release.
* Hold, stage by stage, and the TT corner. Flat timing does not load TT.
* The FF setup stage at ``u_band5``'s clock pin (0.72 ps), beyond naming the
  stage.
* Sign-off's copies of the three SS sequential libraries differ from the
  kit's in ten ``when`` lines, all on the clock arcs of the ICG cells.
  Flat timing reads the kit's files. No ICG lies on the paths above, and
  their timing was not compared.
