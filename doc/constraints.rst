===========================
Constraints and budgets
===========================

The constraints live in ``constraints/``, one file for each level and mode.
They are written in ps and fF, the units of the ASAP7 libraries.

============ ====== ==================================== ================================
level        mode   file                                 clocks (ps)
============ ====== ==================================== ================================
``lpm_top``  func   ``constraints/lpm_top.sdc``          clk_core 800, clk_mgmt 5000
``lpm_top``  shift  ``constraints/lpm_top_shift.sdc``    both 10000
``lpm_band`` func   ``constraints/lpm_band.sdc``         clk_core 800
``lpm_band`` shift  ``constraints/lpm_band_shift.sdc``   clk_core 10000
============ ====== ==================================== ================================

In func, ``scan_en`` is held at 0 by case analysis. In shift it is free and
timed as an input, against both clocks at the top.

One core period
===============

The core period is 800 ps (speed grade 1.25 GHz). Each SDC that needs it
sets ``core_period`` once, at its top, and every figure that is one period
or a share of it is written from that variable: the func clock
``clk_core``, the partition's port shares, the top's scan shares and the six
``set_max_delay`` bounds of the register crossing and ``rst_n``. The shift
SDCs time their clocks at ``shift_period`` (10000 ps); the top's shift SDC
still sets ``core_period`` for its crossing bounds, since the limits'
``max_delay_ns`` (0.800 ns) binds every mode.

The figure is not taken from a file that all SDCs source. An SDC is read
from several folders: by synthesis with its own source folder, by the flow
from a copy under ``build/``, written out again by the flow after the clock
tree, by sign-off from the project's root, and by the chip from the
hand-off. A relative ``source`` would resolve differently in each, and the
hand-off would need one more file. Each SDC therefore stands alone, and
``tests/checks/test_core_period.py`` (``make checks-test``) holds the copies
equal: it fails when an SDC of either sign-off configuration, or its
hand-off copy, sets ``core_period`` to anything but the design file's
``clk_core`` ``period_ns``, creates the func ``clk_core`` from another
figure, or bounds a ``set_max_delay`` by anything but ``$core_period``. It
also fails when a partition budget of ``signoff/lpm_band.toml`` or
``signoff/lpm_band_eco.toml`` is not its stated share of that period, or
that share is not one of ``lpm_band.sdc``. Its own cases make copies with
the base grade's figures and require each to fail.

Common settings
===============

Every clock gets 25 ps of setup and 10 ps of hold uncertainty, the
specification's figures. Cells and nets are derated by 5%, early and late. The
three SRAMs have a typical timing view only, so their lib cells get 10% on
delays (early 0.90, late 1.10) and their setup and hold checks are scaled by
1.10. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees
10 fF. The clock ports are driven too.

Each ``set_driving_cell`` is one line, so the flow can drop them when it
writes a partition's timing views. A driver on the clock port would otherwise
be counted into every arc of the view.

All port delays count from the mean clock arrival at the registers. Each SDC
sources ``/opt/signoff/sdc.tcl`` and takes ``at_mean_arrival`` after the
clocks, case analysis, drivers and loads. Synthesis must be allowed to read
that folder. After clock tree synthesis the flow sets ``::clock_tree_built``
to 1 and sources the SDC again, so that the delays get their reference pin.

DSP interface
=============

The chip's tree delivers ``clk_core`` to the DSP's flops at 595 ps. Our
budgets count from the mean arrival at our own registers, so the DSP launches
and captures later than that reference by

    D = 595 ps - (mean insertion of our port registers)

Before the tree we use the plan's figure (Cessnock-LPM architecture, section
8). The top's tree reaches the partition pins in at most 290 ps and a
partition adds at most 250 ps, and the top's flops are balanced to the
partitions' flop arrival, so our registers sit at 540 ps and D = 55 ps. After
the tree, D comes from ``mean_clock_arrival clk_core``. With several corners
loaded, as in the flow, the slow corner's figure is taken. Ideal clocks read
0, so the planned 540 ps stands in for them too.

The 595 ps is a slow-corner figure. At the fast corner the chip's tree is
faster in the same proportion as ours, so D shrinks with it:

    D = own * (595 ps / own_slow - 1)

where ``own`` is our mean insertion at the corner being timed and
``own_slow`` the same at the slow corner. Sign-off times one corner a session,
so ``own_slow`` is measured on the routed top (``make insertion-top``) and
kept in the generated file ``constraints/lpm_top_insertion.tcl``, which
sign-off's ``rebuilt`` check holds equal to a fresh measurement. The first
routed top read 459.7 ps at its port registers, so D was 135 ps at SS. For
the signed-off top of commit b4cefee the file holds 459.8 ps, so D is
135.2 ps at that mean. Sign-off reads the same mean as 463.5 ps and applies
136.3 ps at SS, 100.5 ps at TT and 80.4 ps at FF (top-signoff-4). The first
flat timing at FF, with D taken as 595 ps minus the fast corner's own
273 ps (322 ps), missed setup by 26.7 ps on ``ig_valid`` and hold by 161 ps
on ``snap_req``: a chip tree at its slow-corner insertion against our tree
at its fast one, which no chip corner gives. With the scaled D, flat timing
at FF on the layouts of commit b4cefee reads +215.1 ps of setup and +8.1 ps
of hold (``make flat-timing``).

=========================== ============== ============== ==============
ports                       max            min            planned values
=========================== ============== ============== ==============
``ig_valid ig_sof ig_data`` in 340 + D     0              395, 0
``ig_ready snap_req``       out 385        -D             385, -55
=========================== ============== ============== ==============

Only the input ``-max`` and the output ``-min`` are widened. The other two
sides are left at the specification's figures, which is the safe direction. If
our insertion ever exceeds 595 ps, D turns negative and the budgets fall below
the specification's, which sign-off reports.

So D enters setup only on the inputs and hold only on the outputs. The flow's
repairs after the tree and after detailed routing load both corners, where a
port has one delay for both; they set ``::dsp_hold_corner`` to the fast
corner, and the SDC then gives the outputs' ``-min`` the fast corner's D,
with ``own_slow`` measured in the same session rather than read from the
generated file, while the inputs' ``-max`` keep the slow corner's. Read from
the file, the repairs followed it, and each rebuild moved the routed
insertion that the file records (476.0 ps, then 477.4 ps); measured in the
session, the layout no longer depends on the file. Hold at SS on the two outputs is then repaired
against the smaller D; the stage reports and sign-off time SS alone, with its
own D. Unset, the variable changes nothing.

The register port (``reg_*``) has 2.5 ns of input and output delay against
``clk_mgmt``. The chip does not balance that clock to a figure, so nothing is
added. In shift every top port gets the tester's 30% of 10 ns, without D.

Partition port budgets
======================

Every port of ``lpm_band`` is registered on both sides, and the top's flops
are balanced to the partitions' mean flop arrival. So each delay in
``lpm_band.sdc`` is simply the top's share of the period, counted from the
mean arrival. The partition keeps the rest, less the 25 ps of setup
uncertainty.

The shares follow what the top does between its register and the partition
pin (Cessnock-LPM architecture, sections 4, 6 and 7). Where the top's register
sits at the partition's tap, beside its pins, the top needs little. Where the
signal crosses the spine to a register at its centre or at another tap, the
top needs most of the period.

At the 800 ps period:

==================================== ==== ================================================ ===== ======= =========
ports                                dir  top side                                         share top ps  band ps
==================================== ==== ================================================ ===== ======= =========
``bc_valid bc_addr bc_data``         in   E2 tap register beside the pins                  40%   320.0   455.0
``xi_valid xi_data``                 in   rotator register at the destination tap          40%   320.0   455.0
``sq_go sq_round sq_half``           in   per-partition command register                   40%   320.0   455.0
``rst_n``                            in   per-partition reset pipeline register            40%   320.0   455.0
``ro_en ro_addr``                    in   readout request registers at the spine centre    50%   400.0   375.0
``xo_valid xo_data``                 out  256-bit source bus, 8:1 mux, rotator register    65%   520.0   255.0
``ro_valid ro_data``                 out  8-way OR at the spine centre, readout register   65%   520.0   255.0
``sq_done sq_err``                   out  barrier register at the spine centre             60%   480.0   295.0
``scan_in``, ``scan_out``            both chain neighbour at the top, south pins           50%   400.0   375.0
==================================== ==== ================================================ ===== ======= =========

The partition's side of an output is its register's clock-to-output and the
route to the pin, the smallest of the sides (255 ps). The side of an input includes the
fan-out inside the partition, which is largest for ``rst_n`` (every flop) and
``bc_data`` (256 bits to the input register).

Hold across the levels is not seen by either level alone. The launch and
capture trees share the top's trunk and part of the spine, and differ over
about 350 ps of insertion (an estimate of Cessnock-LPM architecture, section
8). With 5% early on one branch and 5% late on the other, that is 35 ps. Every
partition port therefore has a ``-min`` of -35 ps, in both modes. The 10 ps of
hold uncertainty is already in the clock's uncertainty and is not added again.

In shift, every partition port gets 30% of the 10 ns period and the same
-35 ps for hold. The sign-off configurations ``signoff/lpm_band.toml`` and
``signoff/lpm_band_eco.toml`` state these figures, so that sign-off holds the
SDC to them. The func budgets are written there in ns (0.320, 0.400, 0.520
and 0.480 ns), each with its share in a comment: sign-off takes a budget as
a share (``input_pct``, ``output_pct``) only in place of both ns figures:
its sdc check stopped on an entry that gave the share beside the -35 ps hold
bound in ns (``input_pct takes two numbers, [min, max], in place of
input_ns``; run period-pct-trial). The scan ports, whose configured hold
bound is 0 (the SDC's -35 ps lies below it), keep their share as
``input_pct`` and ``output_pct`` of 50%.

Scan ports
==========

The specification's limits give the scan ports only their shift budget, 30% of
the 10 ns period. In func we still time them, so that no chain end is left
unconstrained, but with only 10% of the period outside the top: the tester
reads the chains only in shift. The first placement of the top showed why a 30%
outside share does not fit: the last flop of a partition's chain reaches the
south pins in the centre channel over up to 240 um of spine, and with the
partition keeping 70% of the period this missed by 465 ps. The partition now
gives the top half of the period on its scan ports. Chains 0 to 7 are on
``clk_core`` and chain 8 on ``clk_mgmt``.

Exceptions
==========

Each exception sits in the SDC with its reason in a comment right above it.

* ``set_case_analysis 0 scan_en`` in func. Functional mode holds scan shift
  off, and with it the clock gates' test enable.
* The register crossing, both directions. ``set_max_delay $core_period
  -ignore_clock_latency`` bounds each path to one core period (800 ps, in
  both modes), and
  ``set_false_path -hold`` removes the hold check on the same paths. The paths
  are named by their registers:

  - ``u_mgmt_if.req_flag_q``, ``hold_we_q``, ``hold_addr_q``, ``hold_wdata_q``
    to ``u_regs.u_req_sync.meta_q``, ``acc_we_q``, ``acc_addr_q``,
    ``acc_wdata_q``;
  - ``u_regs.ack_flag_q``, ``alive_q``, ``rdata_q`` to
    ``u_mgmt_if.u_ack_sync.meta_q``, ``u_ready_sync.meta_q``, ``rdata_q``.

  The flags enter two-flop synchronizers, and the held words are sampled only
  after their flag has crossed, so they are stable. The two clocks keep no
  phase, so a hold check would mean nothing. Scan capture pulses one clock at
  a time, so shift keeps the same exceptions.
* ``rst_n`` at the top. It is asynchronous at the pin and reaches only the
  clear pins of ``u_rst_sync.u_core_sync`` and ``u_rst_sync.u_mgmt_sync``.
  Its recovery paths are bounded to one core period, and removal is not
  checked because each synchronizer releases on its own clock, two flops
  later.

The partition's ``rst_n`` is synchronous and has an ordinary budget.

The sign-off configuration lists the same crossings by scheme: a synchroniser
for ``req_flag_q``, ``ack_flag_q`` and ``alive_q`` (the core's ready flag),
qualified for the held request and the held read data, and the reset for
``rst_n``, with one entry for func and one for shift. It also allows the eight
lockup latches ``u_band*_scan_lockup`` and the register port inputs that no
register reads (``reg_addr[1:0]`` and ``reg_wdata[31:16]``).

Build outputs
=============

Sign-off, the own reports (``make -k reports``) and the flow meet at these
paths under ``build/``.

================================================ ============================================
file                                             content
================================================ ============================================
``lpm_band/synth.v``                             partition netlist from synthesis
``lpm_band/final/lpm_band.def``, ``.gds``        routed partition
``lpm_band/lpm_band.lef``                        partition abstract
``lpm_band/lpm_band_ss.lib``, ``_tt``, ``_ff``   partition timing views, one session a corner
``lpm_band/placed.def``                          placed partition, for the early check
``lpm_top/synth/lpm_top.v``                      top netlist, ``lpm_band`` as a black box
``lpm_top/placed.def``                           placed top with its chains, for the early check
``lpm_top/final/lpm_top.def``, ``.gds``          routed top
``signoff/lpm_band/report.json``                 the partition's whole sign-off run
================================================ ============================================

The top's configuration takes the partition's LEF and Liberty from
``$band_views``, which is ``build/lpm_band``. ``-D band_views=FOLDER`` points it
at other views, such as a stand-in abstract before the partition is routed.

Own reports
===========

``scripts/checks/`` holds the reports for targets that sign-off does not
measure. Each prints ``NAME value limit PASS|FAIL`` and exits 1 on a miss or
when its input is missing.

================================ ====================================================== ===================
figure                           measured                                               limit
================================ ====================================================== ===================
``band_cells``                   kit cells and SRAMs in the partition's synthesized     16,700, within 25%
                                 netlist
``top_cells``                    kit cells in the top's synthesized netlist, the        20,100, within 25%
                                 partitions left out
``all_levels_cells``             8 partitions plus the top, after synthesis             153,700, within 25%
``all_levels_placed_cells``      standard cells and SRAMs of the partition's final      192,000, within 25%
                                 DEF eight times plus the top's, taps, end cells,
                                 fill and decap left out
``band_instances``               partition instances in the top's synthesized netlist   8
``placed_band_instances``        partition instances in the top's final DEF             8
``*_slvt_share_pct``             cells named ``*_SL`` over all kit cells, fill,         at most 28%
                                 decap and taps aside
``band_utilization_pct``         placed cells with taps, tree and repair buffers,       54% within 3 points
                                 plus SRAMs, over the rows' area; fill and decap out
``channel_width_um``             gap between neighbouring partitions in a row           at most 12 um
``*_hold_buffer_area_pct``       instances named ``hold*`` over standard cell area      under 10%
================================ ====================================================== ===================

Cell counts are compared with the corrected plan, about 16,700 cells a
partition and 20,100 at the top after synthesis, and about 192,000 placed
in all, with the 32 SRAMs. The first synthesis of the partition came out 33%
under the planned 25,000 cells, since the lanes' carry-save trees map onto
full-adder cells, and the plan was corrected to it (Design review, DR-3).
Each count prints its deviation from the plan as ``NAME_deviation_pct``.
The 25% window on cell counts is our reading of "far from the estimate" in
Cessnock-LPM architecture, section 2. A count outside it means the planned
size is corrected, not the design. ``make checks-test`` runs the scripts on
the small good and bad cases in ``tests/cases/``.
