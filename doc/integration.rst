=========================
Cessnock-LPM integration
=========================

This note is for the chip team that places ``lpm_top`` in the DSP as a hard
macro. It says what the chip must meet and what it may assume. The ports,
frames, registers and reset are defined in the Cessnock-LPM interface. The
arithmetic and the schedule are in the Cessnock-LPM specification, and the
port budgets are derived in Constraints and budgets. This note repeats from
them only what the integration needs.

Every figure that a run produced stands in a table, with the run beside it.
The current figures come from the layouts of release 1.6 at clk_core
0.800 ns: the partition band-route-7 and the top top-route-11 (release
commit fcae084), with the partition at 54.8% utilization (54.5% without
the spares). They were read from the sign-off runs band-signoff-8 and
band-signoff-9 (partition) and top-signoff-11 (top), which the release runs
band-release-1.6 and top-release-1.6 repeated, and from the project's own
reports on the same layouts
(``make flat-clock``, ``make ir-sum``, ``make sram-gate-slack``, ``make
reports``, ``make report-spares`` and ``make spare-leakage``). Sections
whose figures are still those of older layouts say so at their start. When
the layouts are rebuilt, the tables are renewed and the text stays. SS is
the slow corner with 5% OCV, TT the typical and FF the fast corner.

The design
==========

The monitor estimates the optical power of the fiber link against distance.
It takes snapshots of the dispersion equalizer's 2048-bin spectrum from a
256-bit ingress stream, correlates four-wave-mixing products between the
spectrum's eight bands of 256 bins, and publishes a grid of 32 points
through a register port. ``lpm_top`` holds the ingress, the broadcast, the
crossbar, the sequencer, the readout and the registers in a spine between
two rows of four partitions. The partitions ``u_band0`` to ``u_band7`` are
copies of one hardened block, ``lpm_band``, with four SRAMs each.

The core runs on ``clk_core`` at 1.25 GHz (0.800 ns), the speed grade; the
same layouts serve the base grade of 1.171875 GHz (0.853333 ns), at which
flat timing keeps +82.30 ps of setup at SS (``make
flat-timing-base-grade``). The register port runs on ``clk_mgmt`` at 200 MHz,
asynchronous to the core. Signals route on M1 to M7. M8 and M9 carry only
the supply, as a mesh fed from a bump array on M9. The macro has 365 signal
and clock pins.

=============================== ================================= ===================
item                            value                             run
=============================== ================================= ===================
outline of ``lpm_top``          486.216 x 240.300 um              top-signoff-11
                                (116,838 um2)
outline of ``lpm_band``         113.184 x 99.360 um               band-signoff-8
                                (11,246 um2), 8 copies
placed cells                    29,885 top, 21,015 a partition    top-signoff-11,
                                                                  band-signoff-8
power on the workload at TT     207.0 mW at 1.25 GHz, estimate    top-signoff-11
                                (goal 232 mW)
snapshot throughput             35,025 cycles (limit 38,000)      top-signoff-11,
                                                                  bench run
                                                                  ``workload``
=============================== ================================= ===================

What the chip must meet
=======================

* The DSP's flops that launch ``ig_valid``, ``ig_sof`` and ``ig_data`` and
  those that capture ``ig_ready`` and ``snap_req`` see each ``clk_core``
  edge 595 ps after our ``clk_core`` pin does, at the slow corner (section
  Clock).
* Each input is driven no weaker than ``BUFx4_ASAP7_75t_R``, and each
  output sees at most 10 fF. Other drivers or loads need the ports timed
  again.
* The DSP side of each port keeps to the budgets of section Ports.
* ``clk_mgmt`` is never timed against ``clk_core``.
* ``rst_n`` is low for at least 40 ns while both clocks run, and it is free
  of glitches. No domain is reset alone.
* Scan shifts at 100 MHz. Each capture pulses one clock domain, and
  ``scan_en`` is low for that pulse only.
* A bump of the right net sits on each of the 72 sites of each rail. The
  chip's own drop up to those sites stays within what section Power leaves.

What the chip may assume
========================

* Every output comes from a register, ``reg_rdata`` through one gate with
  ``reg_ack``'s register. ``ig_data`` and the register port's inputs enter
  registers at the pin. ``ig_valid`` and ``ig_sof`` only select the next
  values of the ingress frame machine's one-bit registers, and E0 keeps a
  copy of ``ig_valid`` (section Ports).
* The insertion of ``clk_core`` from our pin to any flop or SRAM clock pin is
  at most 595 ps, and the skew over the whole domain at most 100 ps, at SS
  and at FF.
* The broadcast and the crossbar have fixed latencies, which assertions
  check on every beat and transfer of the benches (section Fixed
  latencies). The behaviour at the ports is the one that the Cessnock-LPM
  interface defines.
* The static drop inside the macro is the summed figure of section Power,
  with ideal supplies at the bumps.
* After a reset no window runs. ``STATUS.busy`` is high while the ingress
  drains (``FRAME_TIMEOUT`` idle ready cycles), and a ``CTRL.single``
  written then is ignored. It requests no frame until software starts it,
  and it drains a frame that was in flight at the reset.

Clock
=====

``clk_core`` enters on the north edge at the centre channel, on M7. One tree
serves both levels. A trunk runs down the centre channel to the spine, and a
balanced tree along the spine reaches the eight partition clock pins and the
top's own leaf clusters. Each SRAM clock pin hangs behind its own clock
gate on the partition's register tree and is balanced with the flops
(section SRAM clock gates below). The specification caps the insertion
from our pin to any sink at 595 ps and the skew over the whole domain at
100 ps. The chip's tree balances the DSP's
launching equalizer to the same 595 ps.

The table gives the insertion from our ``clk_core`` pin, nominal and
propagated, as min / mean / max in ps for each class of sink.

=============================== ======== ========================= =========================
sinks                           count    SS                        FF
=============================== ======== ========================= =========================
partition flops                 28,560   478.1 / 488.0 / 510.7     279.7 / 289.9 / 306.5
top flops                       6,879    484.0 / 498.4 / 509.4     282.4 / 289.3 / 297.0
``fakeram7_128x64`` ``clk``     8        486.2 / 488.4 / 492.0     279.8 / 285.2 / 291.7
``fakeram7_64x256`` ``clk``     8        476.5 / 478.6 / 482.2     275.8 / 281.3 / 287.8
``fakeregfile_128x64`` ``rclk`` 16       489.5 / 494.1 / 500.4     282.8 / 288.7 / 295.7
``fakeregfile_128x64`` ``wclk`` 16       489.5 / 495.8 / 503.6     283.7 / 290.0 / 297.3
partition clock pins            8        304.6 / 308.2 / 312.9     181.9 / 187.9 / 194.8
=============================== ======== ========================= =========================

All rows come from ``make flat-clock`` on both levels flat, band-route-7 in
top-route-11, at 0.800 ns. The period does not
enter the clock arrivals, so the same figures hold at the base grade. The
trunk puts the partition clock pins near 308 ps, above the plan's 290 ps:
the partition holds about 200 ps of tree (250 ps planned), and our port
registers must sit near 490 ps so that the DSP-side widening D stays near
the plan's figure (Cessnock-LPM specification, section Clocking). The
capture SRAMs' clock pins sit 1.6 ps (SS) and 3.9 ps (FF) ahead of the
earliest partition flop; the other SRAM pins lie inside the flops' range.
Inside a partition the sinks spread over 28.5 ps (SS) and 18.7 ps (FF), the
partitions' clock pins over 7.8 ps and 12.4 ps.
The top's flops lie -4.0 to +21.3 ps after the partitions' mean flop arrival
at SS and -7.6 to +7.0 ps at FF, against budgets of 40, 20 and 20 ps. The
21.3 ps at SS misses the 20 ps of the split and is listed in
``signoff/pending``; the whole domain spreads 34.2 ps against 100 ps.

=============================================== ============ ============ ======================
figure                                          SS           FF           run
=============================================== ============ ============ ======================
earliest sink                                   476.5 ps     275.8 ps     ``make flat-clock``
latest sink, limit 595 ps                       510.7 ps     306.5 ps     ``make flat-clock``
latest sink, derated 5%, not judged             536.2 ps     321.8 ps     ``make flat-clock``
skew over the whole domain, limit 100 ps        34.2 ps      30.7 ps      ``make flat-clock``
margin of the latest sink to the DSP's 595 ps   84.3 ps                   ``make flat-clock``
=============================================== ============ ============ ======================

The DSP side
------------

The figures of this subsection are those of top-signoff-11 on top-route-11,
at 0.800 ns.

Our constraints read the 595 ps as the DSP's flops seeing each edge 595 ps
after our ``clk_core`` pin at the slow corner. The port budgets count from
the mean arrival at our own port registers, which lies below the 595 ps, so
the DSP launches and captures later than that reference by

    D = 595 ps - (mean arrival at our port registers)

At TT and FF we assume that the chip's tree is faster in the same
proportion as ours, so D scales with our own insertion,

    D = own * (595 ps / own_slow - 1)

where ``own`` is our mean arrival at the corner being timed and
``own_slow`` the slow corner's figure. ``make insertion-top`` measures
``own_slow`` on the routed top, the committed file
``constraints/lpm_top_insertion.tcl`` keeps it, and sign-off's ``rebuilt``
check holds the two equal (Constraints and budgets, section DSP
interface). Only the input ``-max`` and the output ``-min`` of the DSP ports
carry D. Their other sides keep the specification's figures, which stand
for D = 0.

Sign-off times one corner a session. It takes ``own`` from its own timing
of the layout and ``own_slow`` from the file, so the DSP arrival that it
assumed is the mean plus D of the table below. At SS this lies 2.6 ps above
595 ps, the safe side, because sign-off reads our port registers' mean
2.1 ps later than the insertion file does.

=============================================== ============ ============ ============ ==========================
figure                                          SS           TT           FF           run
=============================================== ============ ============ ============ ==========================
``own_slow`` in the insertion file              491.0 ps                               ``make insertion-top``,
                                                                                       top-route-11
mean arrival at our port registers (``own``)    493.1 ps     362.1 ps     287.9 ps     top-signoff-11
D in the applied constraints                    104.4 ps     76.7 ps      61.0 ps      top-signoff-11
DSP flops' arrival assumed (``own`` + D)        597.6 ps     438.9 ps     348.9 ps     top-signoff-11
=============================================== ============ ============ ============ ==========================

What the chip must do. The chip's tree delivers ``clk_core`` so that the
DSP's flops on the ingress interface see each edge 595 ps after our pin at
SS, and at the assumed figures of the last row at TT and FF.

What happens if the chip's figure differs. If the DSP's flops see the edge
later than assumed, the setup of the ingress inputs and the hold of the
outputs at the DSP lose the difference. If they see it earlier, nothing is
lost down to our port registers' mean arrival, since the other two sides
assume D = 0. Below that mean D turns negative, and the hold of the ingress
inputs and the setup of the outputs lose the difference. The margin of each
side stands in the first table below. The second gives the window of DSP
arrivals that the current layout tolerates, taken from the first.

The margin table gives the worst slack of the DSP ports' paths in the top's
sign-off, in func, in ps, from the timing table of top-signoff-11, which
lists each endpoint's worst path. ``ig_valid`` and ``ig_sof`` reach the
same frame machine registers, so their row gives the worst of the two.

====================== ================ ========= ========= ========= ======================================== ==============
ports                  check            side      SS        FF        worst path at SS                         run
====================== ================ ========= ========= ========= ======================================== ==============
``ig_valid ig_sof``    input setup      carries D 26.1      199.3     ``ig_valid`` to                          top-signoff-11
                                                                      ``u_ingress.snap_req_q``
``ig_data``            input setup      carries D 25.1      220.0     ``ig_data[240]`` to                      top-signoff-11
                                                                      ``u_ingress.e0_data_q[240]``
``ig_ready``           output hold      carries D 122.1     62.3      ``u_ingress.ig_ready_q``                 top-signoff-11
``snap_req``           output hold      carries D 117.2     58.8      ``u_ingress.snap_req_q``                 top-signoff-11
``ig_valid ig_sof``    input hold       plain     61.1      30.5      ``ig_sof`` to                            top-signoff-11
                                                                      ``u_ingress.done_q``
``ig_data``            input hold       plain     29.8      13.9      ``ig_data[174]`` to                      top-signoff-11
                                                                      ``u_ingress.e0_data_q[174]``
``ig_ready``           output setup     plain     112.0     235.0     ``u_ingress.ig_ready_q``                 top-signoff-11
``snap_req``           output setup     plain     117.6     238.1     ``u_ingress.snap_req_q``                 top-signoff-11
====================== ================ ========= ========= ========= ======================================== ==============

The window table gives the DSP flops' arrival after our pin, in ps. The
earliest is our port registers' mean less the smallest plain slack. The
latest is the assumed arrival plus the smallest slack that carries D.

======== ============ ============ ============ =======================================
corner   earliest     assumed      latest       run
======== ============ ============ ============ =======================================
SS       463.3        597.6        622.6        top-signoff-11, from the tables above
FF       274.0        348.9        407.7        top-signoff-11, from the tables above
======== ============ ============ ============ =======================================

The tight end is the setup of ``ig_data`` at SS, +25.1 ps from the pin
straight into E0: the budget of 340 ps plus D leaves the wire and buffers
from the west edge about 300 ps at 0.800 ns. ``ig_valid`` and ``ig_sof``
keep +26.1 ps. Since release 1.5 they reach only the one-bit registers of
the frame machine, through one select kept apart in synthesis
(``ingress_pin_sel``), and E0's copy of ``ig_valid``; the idle counter and
the beat index run a cycle behind E0, and the outputs are release 1.4's in
every cycle except that ``ig_ready`` and ``snap_req`` drop at the first core
edge after ``rst_n`` falls (Cessnock-LPM specification, section Fixed
latencies). A read of ``GRID`` during the publish pass returns the old or
the new value of its point (Cessnock-LPM specification, section Schedule).
At the base grade every setup figure of the table gains 53.3 ps.
A chip figure other than 595 ps needs
the ports timed again with that figure in place of 595 ps
(``dsp_insertion`` in the top's SDC), in the top's sign-off and in the flat
timing. Inside the window the current layout would pass. Outside it the
layout has to change.

``clk_mgmt``
------------

The figure of this subsection is of top-signoff-5, on release 1.2's top
layout, which release 1.3 kept as its base.

``clk_mgmt`` enters on the north edge in the centre channel. The chip does
not balance it to any figure, and our constraints add nothing to its
budgets. The register port's budgets count from the mean arrival at our
``clk_mgmt`` registers, which the table gives.

=============================================== ============ ============ ============ ==============
figure                                          SS           TT           FF           run
=============================================== ============ ============ ============ ==============
mean ``clk_mgmt`` arrival at our registers      124.7 ps     95.4 ps      78.3 ps      top-signoff-5
=============================================== ============ ============ ============ ==============

Nothing in the chip may time ``clk_mgmt`` against ``clk_core``. The only
paths between them are inside the macro. Each ends on a two-flop
synchronizer or is qualified by one, and each is bounded to one core period
(Constraints and budgets, section Exceptions).

Ports
=====

The pin spans and slacks of this section are of release 1.2's top layout
(commit 50be546, top-signoff-5), which release 1.3 kept as its base.

The ingress pins sit on the west edge within the spine's span, in bit order
from south to north, so that the broadcast runs east along the spine. The
clocks, the reset and the register port sit on the north edge in the centre
channel. Scan sits on the south edge in the centre channel. The spans give
the pin centres in the abstract.

========= ======= ========================= ================== ===========================================
edge      layer   span (um)                 source             pins
========= ======= ========================= ================== ===========================================
west      M4      y 114.444 to 139.308      abstract of        ``ig_valid``, ``ig_sof``, ``ig_data[0]`` to
                                            commit 50be546     ``ig_data[255]``, ``ig_ready``, ``snap_req``
north     M7      x 243.216                 abstract of        ``clk_core``
                                            commit 50be546
north     M5, M7  x 239.052 to 247.312      abstract of        ``clk_mgmt``, ``rst_n``, ``reg_*``
                                            commit 50be546
south     M5, M7  x 239.052 to 247.312      abstract of        ``scan_en``, ``scan_in[8:0]``,
                                            commit 50be546     ``scan_out[8:0]``
die       M8, M9  the M8/M9 mesh            abstract of        ``VDD``, ``VSS`` (every M8 and M9 strap,
                                            commit 50be546     fed at the bumps of section Power)
========= ======= ========================= ================== ===========================================

Budgets in func, from ``constraints/lpm_top.sdc``. Every delay counts from
the mean arrival of its clock at our registers. Every input, the clock pins
included, is driven by ``BUFx4_ASAP7_75t_R``, and every output sees 10 fF.

================================================== ===== ========== ============== ======= ==================================
ports                                              dir   clock      max            min     behind the pin
================================================== ===== ========== ============== ======= ==================================
``ig_valid`` ``ig_sof``                            in    clk_core   340 ps + D     0       select the frame machine's next
                                                                                           state, ``ig_ready`` and
                                                                                           ``snap_req`` among them;
                                                                                           ``ig_valid`` also into E0
``ig_data[255:0]``                                 in    clk_core   340 ps + D     0       pin register E0
``ig_ready`` ``snap_req``                          out   clk_core   385 ps         -D      registers
``reg_req`` ``reg_we`` ``reg_addr`` ``reg_wdata``  in    clk_mgmt   2.5 ns         0       hold and state registers of the
                                                                                           register port
``reg_ack``                                        out   clk_mgmt   2.5 ns         0       register
``reg_rdata[31:0]``                                out   clk_mgmt   2.5 ns         0       register, gated by ``reg_ack``'s
                                                                                           register
``scan_in[7:0]`` ``scan_out[7:0]``                 both  clk_core   85.3 ps (10%)  0       chain ends
``scan_in[8]`` ``scan_out[8]``                     both  clk_mgmt   500 ps (10%)   0       chain ends
``scan_en``                                        in               held at 0              scan flops and the clock gates'
                                                                                           test enable
``rst_n``                                          in    none                              clear pins of the two reset
                                                                                           synchronizers
================================================== ===== ========== ============== ======= ==================================

Notes on the table:

* D is the widening of section Clock. The 340 ps and 385 ps are the
  specification's budgets. Only the input ``-max`` and the output ``-min``
  are widened.
* The scan ports are timed in func so that no chain end is left
  unconstrained. The tester reads the chains only in shift, so they keep
  10% of their clock's period outside the macro.
* ``rst_n`` has no input delay. Its paths to the synchronizers' clear pins
  are bounded to one core period as recovery, and removal is not checked,
  since each synchronizer releases on its own clock.
* ``reg_addr[1:0]`` and ``reg_wdata[31:16]`` reach no register. The chip
  still drives them.

The register port's worst slacks in func are 1,962.8 ps of input setup and
1,953.2 ps of output setup at SS, and 32.7 ps of input hold and 102.9 ps of
output hold at FF (top-signoff-5).

In shift both clocks run at 10 ns. Every port then gets the tester's 30% of
the period, 3.0 ns of input or output delay with a minimum of 0, against the
clock of its own registers. ``scan_en`` is timed with 3.0 ns against both
clocks.

Fixed latencies
===============

The runs named in this section's last table are of release 1.2's layouts
(top-signoff-5, band-signoff-6), which release 1.3 kept as its base.

Two latencies inside the macro are fixed (Cessnock-LPM specification,
section Fixed latencies). The chip sees them only through the ingress, for
instance in the 259 cycles around each transfer in which ``ig_ready`` is low
(Cessnock-LPM interface, section Frames).

=========== ======= =========================================================
path        cycles  stages
=========== ======= =========================================================
broadcast   4       a beat taken at the pins at edge t is written into the
                    capture SRAM of its partition at t+4 (E0 pin register,
                    E1 spine register, E2 tap register, E3 partition input
                    register)
crossbar    6       the sender's first capture read at edge T is written
                    into the receiver's partner buffer at T+6 (word, send,
                    rotator, input and pairing registers)
=========== ======= =========================================================

Each stage has its own assertion in the RTL, checked on every beat and every
transfer of the benches.

=========== ========================= ==================================================
path        module                    assertions
=========== ========================= ==================================================
broadcast   ``ingress``               ``a_pin_to_e0``
broadcast   ``bcast``                 ``a_e0_to_e1``, ``a_e1_to_e2``, ``a_e1_to_port``,
                                      ``a_one_strobe``
broadcast   ``cap_wr``                ``e2_to_write``
crossbar    ``lpm_band``              ``command_to_read``
crossbar    ``band_ctl``              ``read_to_word``, ``word_to_send``
crossbar    ``xbar_tx``               ``send_to_port``
crossbar    ``lpm_top``               ``a_xbar_send``, ``a_xbar_only``
crossbar    ``xbar_rx``               ``odd_bin_to_write``
blackout    ``lpm_top``               ``a_blackout_go``, ``a_blackout_send``
blackout    ``ingress``               ``a_blackout_ready``
blackout    ``lpm_band``              ``no_write_while_sending``,
                                      ``no_partner_write_while_sweeping``
=========== ========================= ==================================================

The blackout assertions hold the rules that a partition that is sending is
never written and that a partner write never meets a sweep read. The
assertions arm at the first reset that each module sees. ``make sim-top
sim-band`` runs every bench run with them on (Verification). Sign-off's
bench check runs the same runs.

=========== ====================================================================== ================
bench       runs                                                                   run
=========== ====================================================================== ================
top         ``regs``, ``workload``, ``single``, ``average``, ``frames``, ``full``, top-signoff-5,
            ``clear``, ``stop``, ``reset``, ``first_access``, each BENCH PASS      bench check
partition   ``rounds``, ``faults``, each BENCH PASS                                band-signoff-6,
                                                                                   bench check
top, fault  crossbar made 7 cycles long (``tests/faults/xbar_seven_cycles.patch``) top-signoff-5,
            fails run ``workload`` at ``a_xbar_send``                              faults check
=========== ====================================================================== ================

The long run ``full_long`` (``make sim-long``, full scale at
``AVG_LOG2 = 8``) is not part of sign-off. Design review, DR-8, gives its
last result.

Reset
=====

The figures of this section are of release 1.2's layouts (top-signoff-5,
commit 50be546), which release 1.3 kept as its base.

The macro has one reset pin, ``rst_n``, active low and asynchronous at the
pin (Cessnock-LPM interface, section Reset). Each domain synchronizes it in
two flops with asynchronous assertion and synchronous release. No other
flop has an asynchronous reset. The other registers that reset do so
synchronously, so the reset reaches them only on clock edges, and both
clocks must run while ``rst_n`` is low.

* Length. ``rst_n`` stays low for at least 40 ns, eight ``clk_mgmt``
  cycles. That is more than the core's synchronizer and pipeline and the
  handshake's two-flop paths need.
* Order. In the core a reset pipeline of equal depth reaches the top's
  units and the eight partitions. Every core unit and partition leaves reset
  at the fourth core edge after the pin's release. That edge is the last
  that loads reset values, so ``ig_ready`` rises after the fifth. The
  management side
  leaves reset on its own clock, two flops after the release, so the two
  domains leave reset at different edges. The register port then takes no
  request until a ready flag from the core has crossed into ``clk_mgmt``.
* The chip may assert ``rst_n`` at any time, asynchronously to both clocks,
  also in the middle of a frame or of a register access. It may raise
  ``reg_req`` during the reset. The request is served once both domains
  are out of reset, and ``reg_ack`` stays low until then. It may keep
  offering beats. ``ig_ready`` is low from the first core edge after
  ``rst_n`` falls, so no beat is taken after that edge.
* The chip may not reset one domain alone, since the pin resets both. It
  may not shorten the pulse below 40 ns or let the pin glitch, since any low
  level clears the synchronizers.
* After the reset the ingress is in DISCARD with no frame owed.
  ``ig_ready`` is high there, and every beat offered is taken and dropped,
  so a frame in flight is drained. DISCARD ends after ``FRAME_TIMEOUT``
  idle ready cycles, 2048 at reset.
* Both capture halves are free, every partition's ``sq_done`` is set and
  the registers hold their reset values. ``CTRL.run`` is 0, so the first
  ``snap_req`` comes only once software has started the block, and not
  before DISCARD has ended.

======================== ============================== ===================================================
result                   run                            check
======================== ============================== ===================================================
BENCH PASS               top-signoff-5, bench check     bench runs ``reset`` (resets in mid-traffic and in
                                                        every phase of the register handshake) and
                                                        ``first_access`` (an access held through the
                                                        release), at RTL
BENCH PASS               ``make xprop-top``, layouts    no control output unknown after a 40 ns reset from
                         of commit 50be546              X, idle inputs only, at RTL and with the routed
                                                        partition netlist (27 samples in reset, 3,044
                                                        after it)
+782.2 ps                top-signoff-5                  recovery of ``rst_n`` to the synchronizers, SS
======================== ============================== ===================================================

Scan
====

The figures of this section are of release 1.3's layouts and their base,
release 1.2's (commit 50be546, top-signoff-5), as each table says.

Every flop is a scan flop, except the four flops of the two reset
synchronizers, which need an asynchronous reset that the kit's scan flop
lacks (Cessnock-LPM specification, section Modes of operation), and the
spare flops, which stay off the chains with their clock and scan pins tied
low (section Spare cells). Timing counts the 293 unused spare flops as
unclocked registers; release 1.3 put one spare flop on chain 1 (section
Release 1.3: the overrun bit). There are nine chains.

* Chain ``c`` for ``c = 0 .. 7`` runs from ``scan_in[c]`` through the top's
  ``clk_core`` flops on partition ``c``'s side of the die, then the lockup
  latch ``u_band<c>_scan_lockup`` and partition ``c``'s own chain, to
  ``scan_out[c]``. The top's part ends on the round command register of
  partition ``c`` (``u_seq.port_round_q``), which sits beside the
  partition's pins, and the latch sits beside its ``scan_in``. The
  partition's chain starts at ``u_xbar_tx.valid_q``.
* Chain 8 runs from ``scan_in[8]`` through the ``clk_mgmt`` flops to
  ``scan_out[8]``. No chain ends on a synchronizer's first stage.
* Each lockup latch is a ``DLLx1_ASAP7_75t_L`` on ``clk_core``, open while
  the clock is low. It holds the top's last bit for half a cycle, so that the
  partition's later clock cannot take the next one. In func the path into
  the latch is short, so the latch borrows no time (setup +79.9 ps at SS
  into ``u_band5_scan_lockup``, the least of the eight, top-signoff-5).
* The scan flop has an inverted output only, so the chains invert at
  places. Patterns come from the routed netlists and the chain files, since
  the RTL ties ``scan_out`` low and stitches no chain.

The chain lengths come from the trace of the routed netlists by ``make
scan-flush-top``, which agrees with the chain files that the layouts write
(``scan_chains.txt`` of the top and ``scan_chain.txt`` of the partition).

========== ========== ========== ============= ================ ============ ===========================
chain      clock      top flops  lockup latch  partition flops  length       run
========== ========== ========== ============= ================ ============ ===========================
0          clk_core   819        1             3,570            4,389 flops  ``make scan-flush-top``,
                                                                             released top of release 1.3
1          clk_core   824        1             3,570            4,394 flops  same (4,393 in release 1.2)
2          clk_core   823        1             3,570            4,393 flops  same
3, 5, 6, 7 clk_core   824        1             3,570            4,394 flops  same
4          clk_core   820        1             3,570            4,390 flops  same
8          clk_mgmt   71         none          none             71 flops     same
all                   6,653      8             28,560           35,213 flops same
========== ========== ========== ============= ================ ============ ===========================

Rules for the tester and the chip's test logic:

* Shift runs at 100 MHz on both clocks with ``scan_en`` high. Every port
  has 3.0 ns outside the macro in shift (section Ports).
* Each capture pulses one clock domain only, ``clk_core`` or ``clk_mgmt``,
  and holds the other clock low. ``scan_en`` falls after the last shift
  edge of the load and rises before the first shift edge of the unload. The
  lockup latches and the partitions' flops belong to ``clk_core``. The
  crossings between the domains carry no hold check in any mode, so two
  clocks in one capture would race (Design review, DR-9).
* ``scan_en`` is also the test enable of every clock gate. In shift every
  gated clock runs. In capture each gate follows its functional enable.
* ``scan_en`` is timed only at the shift period, and held at 0 in func.
  Capture at speed is not timed.

The capture checks simulate the routed netlists with zero delay under these
rules. Each domain captures loads that are solved to open the clock gates,
then fully random ones. The checks compare every flop's capture with its own
D, every flop of the other domain with its load, and ``scan_out`` bit by bit
in every shift cycle (Verification).

======================== ============================== ===================================================
result                   run                            check
======================== ============================== ===================================================
+583.4 ps                top-signoff-5                  shift setup at SS, partitions by their views
+575.8 ps                ``make flat-timing``           shift setup at SS, both levels flat
+9.0 ps                  ``make flat-timing``           shift hold at FF, both levels flat
pass, 0 errors           ``make scan-flush-band``,      every chain traced and flushed at gate level
                         ``make scan-flush-top``,
                         layouts of commit 50be546
BENCH PASS               ``make scan-capture-top``,     11 captures (6 ``clk_core``, 5 ``clk_mgmt``),
                         layouts of commit 50be546,     210 of 210 clock gates open in at least one,
                         simulator seed 1               33,468 of 35,141 ``clk_core`` flops and 71 of 71
                                                        ``clk_mgmt`` flops capture a new value at least
                                                        once, 0 errors
BENCH PASS               ``make scan-capture-band``,    3 captures, 24 of 24 clock gates open in at least
                         layouts of commit 50be546,     one, 2,696 of 3,570 flops capture a new value at
                         simulator seed 1               least once, 0 errors
======================== ============================== ===================================================

Power
=====

The supply comes in on M9 from a bump array with a pitch of 40 um on each
rail and pads of 16 um. The pitch is the plan's figure, from the static IR
budget. The VSS lattice sits half a pitch from the VDD lattice in x and in
y. M8 and M9 straps of 1.6 um alternate VDD and VSS every 4 um, so each bump
sits midway between two M9 straps of its own net, and its pad covers both.
The macro's ``VDD`` and ``VSS`` pins are the M8 and M9 straps. M7 straps
land on the partitions' M6 supply pins.

The bump map stands in ``signoff/lpm_top_power.toml``, which
``flow/lpm_top/power_sources.py`` generates from the placed top and the
bump list that the power grid step writes (``flow/lpm_top/pdn.tcl``).
Sign-off feeds each bump as ideal sources at points 4 um apart along the two
straps of its net under the pad.

=============================== ================================= ================================= ==============
item                            VDD                               VSS                               run
=============================== ================================= ================================= ==============
bumps                           72, 12 columns of 6               72, 12 columns of 6               top-signoff-11
bump centres, x                 13.108 + 40 i um, i = 0 .. 11     33.108 + 40 i um, i = 0 .. 11     top-signoff-11
bump centres, y                 10.150 + 40 j um, j = 0 .. 5      30.150 + 40 j um, j = 0 .. 5      top-signoff-11
feed points in sign-off         8 a bump, 576 in all              8 a bump, 576 in all              top-signoff-11
=============================== ================================= ================================= ==============

The chip puts a bump of the right net on each site, or feeds the M9 straps
at each site from its own grid. A different bump map changes the drop, and
our drop figures then have to be run again. Every pad lies inside the die.
The top row of VSS bumps has its centres at y 230.15 um, so its pads end
2.15 um inside the north edge of the 240.3 um die, and the bottom row of
VDD pads ends 2.15 um inside the south edge. The bump map of commit 53925f7
was generated again for this die. The one before it still held the first
outline's sites, on a die 246.24 um tall.

The rail currents on the workload follow from sign-off's power at TT and
the supply of 0.7 V that its drop analysis uses. The power is an estimate:
the SRAMs' views are typical only, and their power is what their Liberty
states, a fixed energy for each edge at a clock pin. Since release 1.4 each
SRAM clock pin sees an edge only in the cycles of its port's access
(section SRAM clock gates), which took the partition from 40.63 mW to
23.67 mW and the macro from 331.4 mW to 195.6 mW. At 1.25 GHz the
partition draws 25.01 mW and the macro 207.0 mW on the same workloads
(``runs/power_1.rst``). At the base grade the dynamic part scales back
with the clock.

======================================================= ============================== ==============================
figure                                                  value                          run
======================================================= ============================== ==============================
power of the macro at 1.25 GHz                          207.0 mW                       top-signoff-11
of which the partitions, at their own run's power       200.1 mW (8 x 25.01 mW)        top-signoff-11, band-signoff-8
of which the top's own cells                            6.9 mW                         top-signoff-11
current of each rail                                    296 mA                         top-signoff-11
current of each rail into one partition                 35.7 mA                        band-signoff-8
mean current a bump                                     4.1 mA                         top-signoff-11
largest current in one segment of the grid              3.42 mA VDD, 2.87 mA VSS       top-signoff-5 (release 1.2's
                                                                                       layout), not judged
======================================================= ============================== ==============================

The static drop is analyzed with ideal sources at the bumps for the top
and at the M6 pins for the partition. The summed figure adds, at each
partition, the top's drop at its pins to the partition's own worst drop.

======================================================= ============================ ============================ =================
figure                                                  VDD                          VSS                          run
======================================================= ============================ ============================ =================
top alone, worst anywhere                               5.47 mV (0.781%)             5.01 mV (0.716%)             top-signoff-11
partition alone                                         1.61 mV (0.230%)             1.61 mV (0.230%)             band-signoff-8
top's share at the partitions' pins, worst              0.783 mV (0.112%),           0.954 mV (0.136%),           ``make ir-sum``
                                                        ``u_band0``                  ``u_band4``
both levels summed, worst                               2.392 mV (0.342%),           2.567 mV (0.367%),           ``make ir-sum``
                                                        ``u_band0``                  ``u_band4``
requirement, pad to transistor                          14.0 mV (2%)                 14.0 mV (2%)                 requirements
left to the chip                                        11.61 mV (1.658%)            11.43 mV (1.633%)            2% less the sum
======================================================= ============================ ============================ =================

The requirements allow 2% of each rail from the pad to the transistor.
Sign-off places ideal sources at our bump sites, so our figures count the
drop from the bump site to the transistor. What the sum leaves is the
chip's share between its pads and our bump sites. The top's worst drop
lies at clock buffers of the spine (VDD at ``clkbuf_leaf_4_clk_core``,
(305.91, 101.25) um, VSS at ``clkbuf_leaf_25_clk_core``, (2.754, 119.88)
um, at the spine's west end beside the ingress pins), not at the
partitions' supply pins, so it does not add to a partition's drop. The
partition's worst drop lies at ``u_partner_ram.u_ram`` on both rails. The plan split the 2% as 1.5% at the top
and 0.5% in a partition (Design review, DR-11). Both levels keep to it.
The top's share at the partitions' pins is 0.112% of VDD and 0.136% of
VSS, and the partition's own drop is 0.230% on both. The chip's share
above follows the measured drop, not that split.

``make ir-sum`` reads the copies of the two sign-off runs' voltages that
``make ir-keep`` takes; the copies that gave the figures above are
byte for byte the voltages of top-signoff-11 and of the partition's
latest sign-off on band-route-7.

The analysis is static, on one workload at TT. The activity comes from a
run without cell delays, so glitch power is left out, and the SRAMs' power
is only what their Liberty states. Dynamic drop and current density were
not analyzed.

Registers
=========

The register port is a four-phase handshake on ``clk_mgmt``. Only one access
is open at a time, and ``reg_ack`` rises about 6 ``clk_mgmt`` cycles after
``reg_req``. Registers are 32 bits at byte addresses, ``reg_addr[1:0]`` is
ignored, and unmapped addresses read 0. Only ``reg_wdata[15:0]`` crosses
into the core. Software reads ``GRID`` after ``RESULT_SEQ`` has changed.
The Cessnock-LPM interface, sections Registers and Register port, gives
every field, reset value and race.

========= ================ ======= ===========================================
address   name             access  content
========= ================ ======= ===========================================
0x0000    ID               RO      block identifier, 0x4C504D02 (revision
                                   0x02; 0x01 up to release 1.2)
0x0004    CTRL             RW      run, single, clear
0x0008    STATUS           RO/W1C  busy, result_valid, frame_error,
                                   band_error, result_overrun (revision
                                   0x02 on)
0x000C    DISP_STEP        RW      phase step of the map
0x0010    AVG_LOG2         RW      window of 2^AVG_LOG2 snapshots, at most 8
0x0014    RESULT_SHIFT     RW      right shift at publish
0x0018    SNAP_COUNT       RO      snapshots completed since reset
0x001C    ERR_COUNT        RO      frames dropped since reset
0x0020    LAST_CYCLES      RO      core cycles between the last two snapshots
0x0024    RESULT_SEQ       RO      publishes since reset
0x0028    FRAME_TIMEOUT    RW      idle ready cycles before a drop, 2048 at
                                   reset
0x0100+4j GRID[j]          RO      published grid point j, j = 0 .. 31
========= ================ ======= ===========================================

Known weaknesses
================

Figures that name band-signoff-8, top-signoff-11, band-route-7 or
top-route-11, and those of the project's own checks, are of the layouts
band-route-7 and top-route-11 at 0.800 ns; top-route-10 is release 1.5's
top layout, and top-signoff-5 and band-signoff-6 are of release 1.2's
layouts.

* **Segmented supply stripes.** The partition's abstract describes each of
  its M6 supply stripes as segments of 2.7 um that overlap by 0.1 um. It is
  the same metal. Sign-off's drop analysis draws a block's current at the
  middle of each of its pin shapes. With whole stripes the top read 1.53%
  VDD and 1.91% VSS, nearly all of it along the stripes to each
  partition's centre line (run top-route-2). With segments the current is
  drawn along the stripes, as the partition's cells draw it. An analysis
  that draws a block's current the same way needs the segmented abstract.
* **SRAM views.** The three SRAM macros (``fakeram7_64x256``,
  ``fakeram7_128x64``, ``fakeregfile_128x64``) have a typical timing view
  only. Both levels derate their delays by 10% (early 0.90, late 1.10) and
  scale their setup and hold checks by 1.10. Their power is only what their
  Liberty states, a fixed energy for each clock edge; release 1.4's power
  recovery, which gates the SRAM clocks, is measured on that energy, so
  its 25.01 mW a partition at 1.25 GHz is an estimate too. They have no layout in the
  kit, so the GDS has no layout
  inside them, and DRC and LVS take them at their LEF pins.
* **DRC on windows.** Sign-off's DRC deck runs on windows that it draws, not
  on the whole die. Other seeds draw other windows. Markers in the rules
  that stock blocks break too are counted and not judged. A DRC of the
  whole die has not been run.
* **One set of parasitics.** The kit's extraction gives one set of
  parasitics, and every corner is timed with it. The SS and FF parasitic
  files of each level are the same.
* **Margin at the ingress.** The top's worst setup in func at SS is at
  the ingress, +25.1 ps from ``ig_data[240]`` straight into
  ``u_ingress.e0_data_q[240]`` (top-signoff-11); ``ig_valid`` and
  ``ig_sof`` keep +26.1 ps into the one-bit registers. Each top chain ends
  on a register beside its partition's ``scan_in``, so the lockup latches
  borrow nothing and do not set the figure. The ingress margin is all that
  a later chip tree may take from the ingress (section Clock).
* **Top flops against the partitions.** At SS the top's flops lie
  -4.0 to +21.3 ps after the partitions' mean flop arrival, over the plan's
  20 ps (``signoff/pending``, ``runs/speed_2.rst``); the whole domain
  spreads 34.2 ps against 100 ps, and flat hold keeps +8.93 ps at FF.
* **Partitions timed by their views.** The top's sign-off times each
  partition by its Liberty view, which leaves out the paths inside it.
  Both levels flat are timed by the project's own ``make flat-timing``,
  whose worst setup at SS, +28.97 ps, lies on the path from
  ``u_readout.g_ring[2].entry_q[0][12]`` into ``u_readout.t2_parts_q[39]``
  inside the top. The partitions' cross-level hold
  budget of -35 ps is an estimate (Constraints and budgets, section
  Partition port budgets).
* **The DSP side at TT and FF.** D at TT and FF rests on the assumption
  that the chip's tree scales with ours. The chip confirms its own figures.
* **Scan capture.** The capture checks simulate with zero delay. They check
  each flop's capture against its own D, not the circuit's timing, and
  capture at speed is not timed. Every clock gate opens in at least one
  capture, but 1,878 of the 35,437 ``clk_core`` flops never capture a value
  other than their load. No test patterns have been generated and no fault
  coverage has been measured.
* **Global routing.** Global routing ends with no gcell edge over the
  derated capacity at both levels. The top's placement keeps to that at
  the flow's placement seed and at each of seeds 1 to 7 (``make
  seeds-top`` on top-route-10), judged at global route only.
  Detailed routing is clean at both levels.
* **Mutants.** The top's bench leaves seven drawn mutants alive (27 of 30
  caught, 16 of 20 in control logic, top-signoff-11; the survivors are
  mutants 5, 11, 18, 93, 97, 99 and 108). Mutant 5 is killed by the
  ingress's lock-step test (``make lockstep-mutants``); the others but 11
  show at no port sequence that the specification allows (Verification,
  section Mutant survivors). Release 1.4's survivor 11 is proved to change
  no output (``make mutants``).

============================================================ ================================================== ===========================
figure                                                       value                                              run
============================================================ ================================================== ===========================
worst setup at the top, func, SS                             +25.1 ps, ``ig_data[240]`` to                      top-signoff-11
                                                             ``u_ingress.e0_data_q[240]``
worst setup into a lockup latch, func, SS                    +89.9 ps, ``u_seq.port_round_q[3]`` to             top-signoff-11
                                                             ``u_band1_scan_lockup``
worst hold at the top, FF                                    +9.5 ps, ``u_bcast.e1_data_q[232]`` to             top-signoff-11
                                                             ``u_bcast.e1_data_q[249]`` (scan input)
worst setup across the levels, func, SS                      +28.97 ps, ``u_readout.g_ring[2].entry_q[0][12]``  ``make flat-timing``
                                                             to ``u_readout.t2_parts_q[39]``, inside the top
worst hold across the levels, FF                             +8.93 ps                                           ``make flat-timing``
DRC windows checked, no violation                            245 of 1,225 top, 36 of 120 partition              top-signoff-11,
                                                                                                                band-signoff-8
markers in rules that stock blocks break, not judged         268,119 in 15 rules top, 19,713 in 10 partition    top-signoff-11,
                                                                                                                band-signoff-8
global routing over the derated capacity                     none, top and partition                            top-route-11,
                                                                                                                band-route-7
mutants caught at the top                                    27 of 30, 16 of 20 in control                      top-signoff-11
``clk_core`` flops that never capture a new value            1,878 of 35,437                                    ``make scan-capture-top``
============================================================ ================================================== ===========================

Hand-off views
==============

The figures of this section are of the layouts band-route-7 and
top-route-11, whose views were written with clk_core at 0.800 ns.

``make handoff`` gathers the views of both levels from a full build into
``build/handoff/``. ``make signoff`` builds both levels, signs them off and
ends with it. It fails on a missing or empty file, and on a top GDS that
does not hold the partition's layout, as the partition's own GDS has it, in
all eight instances. It writes ``build/handoff/MANIFEST.txt`` with each
file's size in bytes and its SHA-256. The text views are also committed in
``handoff/``, and sign-off's ``rebuilt`` check holds them equal to the ones
just built (Hand-off text views). The Cessnock-LPM release notes, section
Views, give the manifest of the release 1.2 build, which was made from a
fresh clone of the release commit 43d769e, on the layouts of commit 50be546.

======================================== ================================================== ======================
file                                     content                                            make target
======================================== ================================================== ======================
``lpm_top.gds``                          the top with the eight partitions merged in        ``gds-top``
``lpm_top.v``                            routed netlist of the top, partitions as instances ``final-top``
``lpm_top_ss.spef``, ``_ff``             extracted parasitics of the top                    ``final-top``
``lpm_top.lef``                          abstract of the top: signal pins on the west edge  ``views-top``
                                         on M4 and on the north and south edges on M5 and
                                         M7, obstructions on M1 to M7, ``VDD`` and ``VSS``
                                         on every M8 and M9 strap
``lpm_top_func_ss.lib``, ``_func_ff``    timing models of the top in func, one session a    ``views-top``
                                         corner
``lpm_top_shift_ss.lib``, ``_shift_ff``  timing models of the top in shift, one session a   ``views-top``
                                         corner
``lpm_top.sdc``, ``lpm_top_shift.sdc``   constraints of the top, func and shift             ``handoff-text-top``
``lpm_top_insertion.tcl``                slow-corner insertion that ``lpm_top.sdc`` reads   ``handoff-text-top``
``lpm_band.gds``                         routed partition                                   ``gds-band``
``lpm_band.v``                           routed netlist of the partition                    ``final-band``
``lpm_band_ss.spef``, ``_ff``            extracted parasitics of the partition              ``final-band``
``lpm_band.lef``                         partition abstract, signal pins on M5 and M6 at    ``views-band``
                                         the north edge, supply pins on M6 as segments
``lpm_band_ss.lib``, ``_tt``, ``_ff``    partition timing views, one session a corner       ``views-band``
``lpm_band.sdc``, ``lpm_band_shift.sdc`` constraints of the partition, func and shift       ``handoff-text-band``
======================================== ================================================== ======================

``handoff-text-top`` and ``handoff-text-band`` copy the constraints headed by
a line that names their source, and the LEF and Liberty views without the
comment line in which the layout tool names itself.

The top's models are written from the routed, extracted top with one corner
loaded and the partitions' view of that corner, from the mode's constraints
without ``set_driving_cell`` and ``set_load``, with propagated clocks and no
source latency. Their clock tree paths are nominal, from a ``clk_core`` pin
with no driver and no slew. The session fails when the model's tree paths at
the lowest slew lie more than 1 ps from the earliest and latest nominal
arrival at the sinks. Figures of ``make views-top`` on top-route-11
(``build/lpm_top/views/insertion_*.txt``), in ps. Func and shift give the
same tree paths.

============================================= ================ ================
``clk_core``                                  SS               FF
============================================= ================ ================
model ``max_clock_tree_path``, lowest slew    502.4            303.3
model ``min_clock_tree_path``, lowest slew    285.0            170.2
top flops (6,879), nominal                    462.4 to 499.2   271.0 to 292.6
partitions' flops by their view, nominal      454.4 to 502.4   266.7 to 303.3
lockup latches (8), nominal, earliest         285.0            170.2
top flops, derated by 5%                      439.3 to 524.1   257.5 to 307.2
model ``minimum_period``, func                771.1            441.7
============================================= ================ ================

The model's ``clk_mgmt`` tree paths read 147.2 to 151.8 ps at SS and 92.9
to 96.6 ps at FF. The partition's view gives a ``minimum_period`` of
754.9 ps at SS, its worst internal path, under the 800 ps period. The
abstract's check (same run) found all 365 signal pins
on an edge and clear of obstructions, 30 M8 straps of ``VDD`` and 29 of
``VSS``, 60 M9 straps of each, and at least two straps of its own net under
the 16 um pad of each of the 144 bumps.

What the integration must know:

* ``min_clock_tree_path`` is set by the lockup latches beside the partition
  pins, 194.7 ps (SS) and 114.0 ps (FF) before the earliest flop. The flops
  of both levels lie within 38.1 ps at SS and 30.7 ps at FF. A chip flow
  that takes the block's insertion from the model's tree paths before its
  own tree is built should take the flops' figures above.
* The model's tree starts at a pin with no driver, and its figures lie up
  to 26 ps below those of section Clock, which drive ``clk_core`` with
  ``BUFx4_ASAP7_75t_R`` as the constraints do. Section Clock's figures are
  the ones that our constraints and sign-off assume.
* The models have setup and hold arcs on ``rst_n`` against both clocks. Our
  constraints bound ``rst_n`` to one core period with
  ``-ignore_clock_latency`` and do not check its removal, and the model
  writer leaves such exceptions out. The chip sets the same two exceptions.
* A model's ``area`` is its cells' area (48,491.2 um2 for the top). The
  outline is the LEF's ``SIZE``, 486.216 x 240.3 um.
* The top's GDS holds the shapes of the cells that both levels use twice,
  with the same geometry, since the merge adds the partition's copy of each
  cell to the top's own. ``make handoff``'s GDS check notes them and
  accepts them.
* The constraints source sign-off's SDC procedures (``/opt/signoff/sdc.tcl``).
  ``lpm_top.sdc`` takes D from the built tree only where
  ``::clock_tree_built`` is 1, and otherwise from the plan's 540 ps
  (D = 55 ps). With the tree built and no loaded corner named as the slow
  one, it reads ``constraints/lpm_top_insertion.tcl`` by that relative path,
  so the chip keeps the hand-off's copy there (section Clock).

Spare cells
===========

Both levels hold spare cells for metal-only changes. Each cluster has two
``SDFHx1`` and one ``SDFHx2`` flop, three NAND2 and three NOR2 (two ``x1``
and one ``x2`` each), four inverters (three ``INVx1``, one ``INVx3``),
``BUFx2`` and ``BUFx4``, two ``AO22x1`` (the 2:1 mux, with an inverter on
the select), ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
and ``XNOR2x1``, all LVT, and four ``TIELOx1`` that hold every spare input
low. The outputs are open. The flops' ``CLK``, ``SE`` and ``SI`` are tied
low too, so a spare flop is outside the clock tree and the scan chains
until a change connects it.

============== ======== ====== =============== ============== ===============
level          clusters spares share of cells  farthest cell  leakage at SS
============== ======== ====== =============== ============== ===============
``lpm_band``   10       230    1.12%           30.0 um        2.555 uW a copy
``lpm_top``    18       414    1.39%           37.2 um        4.599 uW
============== ======== ====== =============== ============== ===============

Figures from ``make report-spares`` and ``make spare-leakage`` on release
1.4's layouts, band-route-6 and top-route-9; the spares of both levels
leak 25.04 uW of the design's 5,823.2 uW at SS (0.43%). The partition's
count of 230 and the top's farthest cell, 37.2 um, are of band-route-5
and top-route-7 (``runs/spare_cells.rst``). In the
partition the clusters stand on a grid clear of the SRAMs. At the top they
stand on the spine's centre line and, two a side, in the centre channel,
whose port buffers run to the die's edges. The plain channels hold none,
and no cell is placed in them beyond 16 um from the spine.

.. figure:: images/lpm_band_spares.png
   :width: 50%

   ``lpm_band``: SRAMs grey, cells blue, spare clusters red, each cluster's
   40 um reach outlined.

.. figure:: images/lpm_top_spares.png
   :width: 100%

   ``lpm_top``: the partitions grey, the spine's cells blue, spare clusters
   red with their 40 um reach.

A spare flop that a change uses must have ``CLK`` moved onto a leaf net of
the tree nearby, ``D`` onto its data and ``SE`` left low. Its clock arrival
then follows that leaf, and the change's sign-off times it.

Metal-only changes
==================

A change to a signed-off level after its base layers are fixed is made in
the metal layers only, on spare cells that the base already holds. The
spares follow one naming rule: ``spare_<cluster>_<kind>_<n>``, placed
``FIXED``, each input tied to a ``TIELOx1`` named
``spare_<cluster>_tielo_<n>``, the output unconnected. The frozen design's
RTL, constraints and flow scripts stay as they are, so that ``make``
rebuilds the base. The change is a description on the base's database.

How a change is made
--------------------

1. Write ``eco/NAME/change.tcl``. It declares ``eco_metal_only 1`` and then
   uses only ``eco_disconnect INST PIN``, ``eco_connect INST PIN NET`` and
   ``eco_size INST MASTER`` (``eco/README.rst``). The reader
   (``flow/eco/change_reader.tcl``) runs it in a safe Tcl interpreter, in
   which any other command, a cell creation or a move among them, is
   unknown and stops the run. ``eco_size`` is refused under
   ``eco_metal_only 1``.
2. Run ``make eco-band ECO=NAME`` or ``make eco-top ECO=NAME``
   (``mk/eco.mk``). The stages, one script each in ``flow/eco/``:

   ============ ==============================================================
   stage        what it does
   ============ ==============================================================
   ``apply``    reads a copy of the base's ``6_final.odb``, checks every step
                against the database, applies the steps inside
                ``global_route -start_incremental`` and ``-end_incremental``,
                and destroys the wires of every touched net first
   ``route``    ``detailed_route`` of the nets left without wires; antennas
                only by metal bridges (``-bridge_antennas``). On DRT-1231 the
                named nets' wires are destroyed and the route runs again
   ``fill``     ``filler_placement`` in the rows, ``global_connect``; writes
                the variant's ``6_1_fill.odb``
   ``final``    the flow's ``do-6_report``: final DEF, Verilog and SPEF
   ``gds``      the flow's ``do-gds`` merge
   ============ ==============================================================

   After ``apply``, ``route`` and ``fill`` a guard compares every cell's
   master, place, orientation and status with the base's and stops the run
   on any difference. The variant is the flow variant ``eco_NAME`` in
   ``build/LEVEL/eco/NAME/orfs``. Its DEF, Verilog, SPEF (``_ss`` and
   ``_ff``, one extraction as in the base), GDS, the touched nets and the
   router's report are copied to ``build/LEVEL/eco/NAME/``. The run
   checksums the base's final files before the stages and fails if any of
   them changed after. The top's ECO uses the base partition's views and
   GDS.
3. Run ``make eco-signoff-band ECO=NAME`` or ``make eco-signoff-top
   ECO=NAME``. Each runs ``signoff run signoff/LEVEL_eco.toml --only
   frozen,equiv,routing,slack,drc,lvs`` into ``build/signoff_eco/LEVEL``.

The sign-off configuration of a variant includes the level's locked limits
file, so its limits are those of the base. Its ``[files]`` name the
variant's DEF and GDS, and the base's synthesized netlist, against which
``equiv`` proves the variant. Its ``[frozen]`` table holds the change to
the start, the base's final DEF:

=============== ==============================================================
kept            what may not differ from the start
=============== ==============================================================
``logic``       the netlist, but for sizes, buffers, inverter pairs, cloned
                gates and swaps of like pins; registers keep their names
``placement``   no start cell moved or removed
``base_layers`` the same cells in the same places, fill included
``pins``        the pins' shapes
``pin_order``   each pin's edge and order
``outline``     die and core
=============== ==============================================================

A spare that takes over part of a gate's fanout, with its inputs on the
same nets as that gate's, is a cloned gate for ``logic``. A spare wired to
other nets is a functional change, which ``logic`` does not allow. Such a
change also carries its RTL and bench change as ``eco/NAME/rtl.patch``, a
diff from the project's root of files in ``rtl/``, ``tb/`` and
``design.json``. ``make eco-src-top`` applies it to a copy in
``build/LEVEL/eco/NAME/src`` whose ``design.json`` names the copy's
sources, and ``make eco-synth-top`` synthesizes the copy as the base is
synthesized. The repository's RTL stays as it is. The change's sign-off
takes ``logic`` out of ``keep``, with the reason written beside it, and
``equiv`` against the patched copy's netlist holds the function instead.
A change made for one base lists the base's final DEF and netlist in
``eco/NAME/base.sha256``, and the run stops before its first stage when
the rebuilt base has other checksums.

What is not covered yet
-----------------------

* The stage writes no LEF or Liberty view of a changed partition, and the
  top is not timed against a changed partition.
* A change on the partition changes the layout of all eight instances; the
  top's GDS must then be merged again with the variant's partition GDS
  (``TOP_BAND_GDS``).
* The DRT-1231 retry has not yet been needed in a run.
* A functional change on the partition has not been made.

Trials of the stage at each level are recorded in ``runs/``. The first,
on scratch copies of the release 1.1 layouts with spare cells added, is
``runs/eco_trial_1.rst``. The trials on the release 1.2 layouts, which hold
the spare clusters, are in ``runs/eco_trials.rst``, and both were re-run
there on release 1.4's layouts with names taken from each base's final
netlist. ``band_nand2_clone`` on the partition (eco-trial-band-3) passed
the frozen subset, 6 of 6 checks PASS, with 0 cells changed, 5 nets
rerouted and the slack unchanged. ``top_inv_clone`` on the top
(eco-trial-top-3) passed it, 6 of 6 checks PASS, with 0 cells changed, 4
nets rerouted and the worst slacks of the base (setup +12.2 ps at SS,
hold +10.6 ps at FF); its moved load lost 33.3 ps of setup and keeps
+275.5 ps.

Release 1.3: the overrun bit
============================

Release 1.3 of ``lpm_top`` was release 1.2's base layout with one
functional change in metal only, ``eco/status_overrun``: the sticky bit
``STATUS.result_overrun`` (bit 4, W1C) and the ID ``0x4C504D02``, whose
low byte is the register map's revision (interface description, section
Registers). Its partition was release 1.2's.

Release 1.4 folds the change into the base RTL: ``rtl/`` holds the bit and
the ID (``regs``, ``lpm_pkg``), and the top is synthesized, placed and
routed with them like the rest of its logic (top-route-9), so no spare cell
carries the change and no metal-only step builds it. ``eco/status_overrun``
stays as the record of release 1.3: its patch no longer applies to
``rtl/``, and its checksums are release 1.2's. The rest of this section
describes release 1.3's layout as it was released.

* **Cells.** 14 spares of the clusters c05 and c06 on the spine's centre
  line, all within 40 um of the register file's cells: the register on
  ``spare_c05_sdfhx1_0``, its next state and reset in six gates, read bit
  4 in two, the ID's bits 0 and 1 in five. No other cell is added, moved,
  resized or removed. 400 spares are left, 35 ``SDFHx1`` and 18 ``SDFHx2``
  among them; the table of kinds left is in ``runs/eco_release_1_3.rst``.
* **Clock.** The register hangs on ``clknet_leaf_185_clk_core``, whose
  sinks arrive at the top flops' mean. It arrives at 469.5 ps at SS and
  272.5 ps at FF. The flat clock figures are those of release 1.2:
  insertion 481.8 ps, skew 23.8 ps, split 13.5 / 5.7 / 12.8 ps at SS.
* **Scan.** The register joins chain 1 by metal, between
  ``u_readout.result_seq_q[8]`` and ``u_readout.result_seq_q[6]``, with
  their scan enable. Chain 1 grows from 4,393 to 4,394 flops, 824 of them
  at the top; the other chains are as in the table of section Scan.
* **Timing.** The read data bit 4 path loses 126 ps of setup through the
  AO22 in c05 and keeps +46.4 ps at SS in the flat timing; the new
  register's D has +268.5 ps of setup at SS and +47.9 ps of hold at FF
  (first version of the change). The first version drove
  ``acc_wdata_q[4]`` to c05 from the base's ``INVxp33`` at 0.3376 ns of
  slew, over the 0.32 ns limit; the released version takes it from the
  flop's QN through a spare ``INVx3``.
* **What the sign-off holds.** ``[frozen]`` keeps ``placement``,
  ``base_layers``, ``pins``, ``pin_order`` and ``outline`` of the rebuilt
  base. ``equiv`` proves the layout against the resynthesized 1.3 RTL, and
  the bench, gate-level run, coverage and mutants run on the patched copy.

The figures are those of the runs in ``runs/eco_release_1_3.rst``.

