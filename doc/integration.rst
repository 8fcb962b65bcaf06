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
The current figures come from the layouts of commit 017530b. They were read
from the sign-off runs band-signoff-2 (partition) and top-signoff-1 (top),
and from the project's flat reports on the same layouts (``make
flat-clock``, ``make flat-timing`` and ``make ir-sum``). When the layouts
are rebuilt, the tables are renewed and the text stays. SS is the slow
corner with 5% OCV, TT the typical and FF the fast corner.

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

The core runs on ``clk_core`` at 1.171875 GHz (0.853333 ns). The register
port runs on ``clk_mgmt`` at 200 MHz, asynchronous to the core. Signals
route on M1 to M7. M8 and M9 carry only the supply, as a mesh fed from a
bump array on M9. The macro has 365 signal and clock pins.

=============================== ================================= ===================
item                            value                             run
=============================== ================================= ===================
outline of ``lpm_top``          486.216 x 246.240 um              top-signoff-1
outline of ``lpm_band``         113.184 x 102.330 um, 8 copies    band-signoff-2
placed cells                    29,210 top, 20,381 a partition    top-signoff-1,
                                                                  band-signoff-2
power on the workload at TT     330.4 mW                          top-signoff-1
snapshot throughput             35,024 cycles (limit 38,000)      top-signoff-1,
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
  registers at the pin. ``ig_valid`` and ``ig_sof`` only
  select the next state of the ingress frame machine (section Ports).
* The insertion of ``clk_core`` from our pin to any flop or SRAM clock pin is
  at most 595 ps, and the skew over the whole domain at most 100 ps, at SS
  and at FF.
* The broadcast and the crossbar have fixed latencies, which assertions
  check on every beat and transfer of the benches (section Fixed
  latencies). The behaviour at the ports is the one that the Cessnock-LPM
  interface defines.
* The static drop inside the macro is the summed figure of section Power,
  with ideal supplies at the bumps.
* After a reset the block is idle. It requests no frame until software
  starts it, and it drains a frame that was in flight at the reset.

Clock
=====

``clk_core`` enters on the north edge at the centre channel, on M7. One tree
serves both levels. A trunk runs down the centre channel to the spine, and a
balanced tree along the spine reaches the eight partition clock pins and the
top's own leaf clusters. The SRAM clock pins are balanced with the flops.
The specification caps the insertion from our pin to any sink at 595 ps and
the skew over the whole domain at 100 ps.

The table gives the insertion from our ``clk_core`` pin, nominal and
propagated, as min / mean / max in ps for each class of sink.

=============================== ======== ========================= =========================
sinks                           count    SS                        FF
=============================== ======== ========================= =========================
partition flops                 28,560   483.0 / 492.3 / 503.4     280.4 / 290.8 / 299.9
top flops                       6,583    476.2 / 493.5 / 509.9     276.2 / 287.6 / 300.2
``fakeram7_128x64`` ``clk``     8        487.4 / 491.8 / 496.0     289.6 / 293.6 / 296.7
``fakeram7_64x256`` ``clk``     8        489.4 / 493.8 / 498.0     290.6 / 294.6 / 297.7
``fakeregfile_128x64`` ``rclk`` 16       488.5 / 496.1 / 503.6     287.0 / 293.2 / 298.4
``fakeregfile_128x64`` ``wclk`` 16       488.5 / 496.1 / 503.6     287.0 / 293.1 / 298.4
partition clock pins            8        281.7 / 284.4 / 287.0     168.3 / 172.7 / 176.1
=============================== ======== ========================= =========================

=============================================== ============ ============ ======================
figure                                          SS           FF           run
=============================================== ============ ============ ======================
insertion to any sink, nominal (limit 595 ps)   509.9 ps     300.2 ps     ``make flat-clock``
insertion to any sink, derated 5%, not judged   535.4 ps     315.2 ps     ``make flat-clock``
skew over the whole domain (limit 100 ps)       33.7 ps      24.0 ps      ``make flat-clock``
=============================================== ============ ============ ======================

The DSP side
------------

The chip's tree balances the DSP's launching equalizer to 595 ps. Our
constraints read this as the DSP's flops seeing each edge 595 ps after our
``clk_core`` pin at the slow corner. The port budgets count from the mean
arrival at our own registers, so the DSP launches and captures later than
that reference by

    D = 595 ps - (mean arrival at our registers)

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
assumed is the mean plus D of the table below. At SS this lies a few ps
above 595 ps, which is the safe side.

=============================================== ============ ============ ============ ==========================
figure                                          SS           TT           FF           run
=============================================== ============ ============ ============ ==========================
``own_slow`` in the insertion file              486.1 ps                               ``make insertion-top``
mean arrival at our registers (``own``)         488.7 ps     360.5 ps     287.2 ps     top-signoff-1
D in the applied constraints                    109.5 ps     80.8 ps      64.3 ps      top-signoff-1
DSP flops' arrival assumed (``own`` + D)        598.2 ps     441.2 ps     351.6 ps     top-signoff-1
=============================================== ============ ============ ============ ==========================

What the chip must do. The chip's tree delivers ``clk_core`` so that the
DSP's flops on the ingress interface see each edge 595 ps after our pin at
SS, and at the assumed figures of the last row at TT and FF.

What happens if the chip's figure differs. If the DSP's flops see the edge
later than assumed, the setup of the ingress inputs and the hold of the
outputs at the DSP lose the difference. If they see it earlier, nothing is
lost down to our registers' mean arrival, since the other two sides assume
D = 0. Below that mean D turns negative, and the hold of the ingress inputs
and the setup of the outputs lose the difference. The margin of each side
stands in the first table below. The second gives the window of DSP
arrivals that the current layout tolerates, taken from the first.

The margin table gives the worst slack of each DSP port's paths in the
top's sign-off, in func, in ps.

=================== ================ ========= ========= ========= ==============
port                check            side      SS        FF        run
=================== ================ ========= ========= ========= ==============
``ig_valid``        input setup      carries D 14.2      208.7     top-signoff-1
``ig_sof``          input setup      carries D 57.1      231.5     top-signoff-1
``ig_data``         input setup      carries D 47.4      235.4     top-signoff-1
``ig_ready``        output hold      carries D 190.8     100.0     top-signoff-1
``snap_req``        output hold      carries D 215.0     107.4     top-signoff-1
``ig_valid``        input hold       plain     75.2      46.2      top-signoff-1
``ig_sof``          input hold       plain     64.2      39.4      top-signoff-1
``ig_data``         input hold       plain     56.9      18.5      top-signoff-1
``ig_ready``        output setup     plain     75.2      237.8     top-signoff-1
``snap_req``        output setup     plain     63.6      229.9     top-signoff-1
=================== ================ ========= ========= ========= ==============

The window table gives the DSP flops' arrival after our pin, in ps. The
earliest is our mean less the smallest plain slack. The latest is the
assumed arrival plus the smallest slack that carries D.

======== ============ ============ ============ =======================================
corner   earliest     assumed      latest       run
======== ============ ============ ============ =======================================
SS       431.8        598.2        612.4        top-signoff-1, from the tables above
FF       268.7        351.6        451.6        top-signoff-1, from the tables above
======== ============ ============ ============ =======================================

The tight end is the setup of ``ig_valid`` at SS. It and ``ig_sof`` select
the frame machine's next state, so they pass more logic than ``ig_data``.
A chip figure other than 595 ps needs the ports timed again with that
figure in place of 595 ps (``dsp_insertion`` in the top's SDC), in the top's
sign-off and in the flat timing. Inside the window the current layout would
pass. Outside it the layout has to change.

``clk_mgmt``
------------

``clk_mgmt`` enters on the north edge in the centre channel. The chip does
not balance it to any figure, and our constraints add nothing to its
budgets. The register port's budgets count from the mean arrival at our
``clk_mgmt`` registers, which the table gives.

=============================================== ============ ============ ============ ==============
figure                                          SS           TT           FF           run
=============================================== ============ ============ ============ ==============
mean ``clk_mgmt`` arrival at our registers      139.2 ps     98.1 ps      75.6 ps      top-signoff-1
=============================================== ============ ============ ============ ==============

Nothing in the chip may time ``clk_mgmt`` against ``clk_core``. The only
paths between them are inside the macro. Each ends on a two-flop
synchronizer or is qualified by one, and each is bounded to one core period
(Constraints and budgets, section Exceptions).

Ports
=====

The ingress pins sit on the west edge within the spine's span, in bit order
from south to north, so that the broadcast runs east along the spine. The
clocks, the reset and the register port sit on the north edge in the centre
channel. Scan sits on the south edge in the centre channel.

========= ======= ========================= ============== ===========================================
edge      layer   span (um)                 run            pins
========= ======= ========================= ============== ===========================================
west      M4      y 103.884 to 128.748      top-signoff-1  ``ig_valid``, ``ig_sof``, ``ig_data[0]`` to
                                                           ``ig_data[255]``, ``ig_ready``, ``snap_req``
north     M7      x 243.216                 top-signoff-1  ``clk_core``
north     M5, M7  x 239.052 to 247.312      top-signoff-1  ``clk_mgmt``, ``rst_n``, ``reg_*``
south     M5, M7  x 239.052 to 247.312      top-signoff-1  ``scan_en``, ``scan_in[8:0]``,
                                                           ``scan_out[8:0]``
die       M9      the M8/M9 mesh            top-signoff-1  ``VDD``, ``VSS`` (the M9 straps, fed at the
                                                           bumps of section Power)
========= ======= ========================= ============== ===========================================

Budgets in func, from ``constraints/lpm_top.sdc``. Every delay counts from
the mean arrival of its clock at our registers. Every input, the clock pins
included, is driven by ``BUFx4_ASAP7_75t_R``, and every output sees 10 fF.

================================================== ===== ========== ============== ======= ==================================
ports                                              dir   clock      max            min     behind the pin
================================================== ===== ========== ============== ======= ==================================
``ig_valid`` ``ig_sof``                            in    clk_core   340 ps + D     0       select the frame machine's next
                                                                                           state, ``ig_ready`` and
                                                                                           ``snap_req`` among them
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

In shift both clocks run at 10 ns. Every port then gets the tester's 30% of
the period, 3.0 ns of input or output delay with a minimum of 0, against the
clock of its own registers. ``scan_en`` is timed with 3.0 ns against both
clocks.

Fixed latencies
===============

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
top         ``regs``, ``workload``, ``single``, ``average``, ``frames``, ``full``, top-signoff-1,
            ``clear``, ``stop``, ``reset``, each BENCH PASS                        bench check
partition   ``rounds``, ``faults``, each BENCH PASS                                band-signoff-2,
                                                                                   bench check
=========== ====================================================================== ================

The long run ``full_long`` (``make sim-long``, full scale at
``AVG_LOG2 = 8``) is not part of sign-off. Design review, DR-8, gives its
last result.

Reset
=====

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
  at the fourth core edge after the pin's release. The management side
  leaves reset on its own clock, two flops after the release, so the two
  domains leave reset at different edges. The register port then takes no
  request until a ready flag from the core has crossed into ``clk_mgmt``.
* The chip may assert ``rst_n`` at any time, asynchronously to both clocks,
  also in the middle of a frame or of a register access. It may raise
  ``reg_req`` during the reset. The request is served once both domains
  are out of reset, and ``reg_ack`` stays low until then. It may keep
  offering beats. ``ig_ready`` is low during the reset, so none is taken.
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
BENCH PASS               top-signoff-1, bench check     bench run ``reset``, resets in mid-traffic and in
                                                        every phase of the register handshake, at RTL
pass                     layouts of commit 017530b      ``make xprop-top``, no control output unknown
                                                        after a 40 ns reset from X, idle inputs only
+763.9 ps                top-signoff-1                  recovery of ``rst_n`` to the synchronizers, SS
======================== ============================== ===================================================

Scan
====

Every flop is a scan flop, except the four flops of the two reset
synchronizers, which need an asynchronous reset that the kit's scan flop
lacks (Cessnock-LPM specification, section Modes of operation). There are
nine chains.

* Chain ``c`` for ``c = 0 .. 7`` runs from ``scan_in[c]`` through the top's
  ``clk_core`` flops on partition ``c``'s side of the die, then the lockup
  latch ``u_band<c>_scan_lockup`` and partition ``c``'s own chain, to
  ``scan_out[c]``. The partition's chain starts at ``u_xbar_tx.valid_q``.
* Chain 8 runs from ``scan_in[8]`` through the ``clk_mgmt`` flops to
  ``scan_out[8]``. No chain ends on a synchronizer's first stage.
* Each lockup latch is a ``DLLx1_ASAP7_75t_L`` on ``clk_core``, open while
  the clock is low. It holds the top's last bit for half a cycle, so that the
  partition's later clock cannot take the next one.
* The scan flop has an inverted output only, so the chains invert at
  places. Patterns come from the routed netlists and the chain files, since
  the RTL ties ``scan_out`` low and stitches no chain.

The chain lengths come from the chain files that the layouts write,
``scan_chains.txt`` of the top and ``scan_chain.txt`` of the partition.

======= ========== ========== ============= ================ ============ ==========================
chain   clock      top flops  lockup latch  partition flops  length       run
======= ========== ========== ============= ================ ============ ==========================
0 to 2  clk_core   822        1             3,570            4,392 flops  layouts of commit 017530b
3 to 7  clk_core   823        1             3,570            4,393 flops  layouts of commit 017530b
8       clk_mgmt   71         none          none             71 flops     layouts of commit 017530b
all                6,652      8             28,560           35,212 flops layouts of commit 017530b
======= ========== ========== ============= ================ ============ ==========================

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

======================== ============================== ===================================================
result                   run                            check
======================== ============================== ===================================================
+667.6 ps                ``make flat-timing``           shift setup at SS, both levels flat
+8.9 ps                  ``make flat-timing``           shift hold at FF, both levels flat
pass                     layouts of commit 017530b      ``make scan-flush-band``, ``make scan-flush-top``,
                                                        every chain traced and flushed at gate level
BENCH PASS               routed top of commit 017530b,  ``make scan-capture-top``, four patterns, one
                         simulator seed 1               domain a pulse, zero delay
======================== ============================== ===================================================

Power
=====

The supply comes in on M9 from a bump array with a pitch of 40 um on each
rail and pads of 16 um. The pitch is the plan's figure, from the static IR
budget. The VSS lattice sits half a pitch from the VDD lattice in x and in
y, and the two are centred on the die together. M8 and M9 straps of 1.6 um alternate
VDD and VSS every 4 um, so each bump sits midway between two M9 straps of
its own net, and its pad covers both. The macro's ``VDD`` and ``VSS`` pins
are those M9 straps. M7 straps land on the partitions' M6 supply pins.

The bump map stands in ``signoff/lpm_top_power.toml``, which
``flow/lpm_top/power_sources.py`` generates from the placed top and the
bump list that the power grid step writes (``flow/lpm_top/pdn.tcl``).
Sign-off feeds each bump as ideal sources at points 4 um apart along the two
straps of its net under the pad.

=============================== ================================= ================================= ==============
item                            VDD                               VSS                               run
=============================== ================================= ================================= ==============
bumps                           72, 12 columns of 6               72, 12 columns of 6               top-signoff-1
bump centres, x                 13.108 + 40 i um, i = 0 .. 11     33.108 + 40 i um, i = 0 .. 11     top-signoff-1
bump centres, y                 13.120 + 40 j um, j = 0 .. 5      33.120 + 40 j um, j = 0 .. 5      top-signoff-1
feed points in sign-off         8 a bump, 576 in all              8 a bump, 576 in all              top-signoff-1
=============================== ================================= ================================= ==============

The chip puts a bump of the right net on each site, or feeds the M9 straps
at each site from its own grid. A different bump map changes the drop, and
our drop figures then have to be run again.

The rail currents on the workload follow from sign-off's power at TT and
the supply of 0.7 V that its drop analysis uses.

======================================================= ============================== ==============================
figure                                                  value                          run
======================================================= ============================== ==============================
power of the macro                                      330.4 mW                       top-signoff-1
of which the partitions, at their own run's power       324.3 mW (8 x 40.54 mW)        top-signoff-1, band-signoff-2
of which the top's own cells                            6.1 mW                         top-signoff-1
current of each rail                                    472 mA                         top-signoff-1
current of each rail into one partition                 57.9 mA                        band-signoff-2
mean current a bump                                     6.6 mA                         top-signoff-1
largest current in one segment of the grid              2.53 mA VDD, 2.27 mA VSS       top-signoff-1, not judged
======================================================= ============================== ==============================

The static drop is analyzed with ideal sources at the bumps for the top
and at the M6 pins for the partition. The summed figure adds, at each
partition, the top's drop at its pins to the partition's own worst drop.

======================================================= ============================ ============================ =================
figure                                                  VDD                          VSS                          run
======================================================= ============================ ============================ =================
top alone                                               2.74 mV (0.39%)              2.91 mV (0.42%)              top-signoff-1
partition alone                                         2.82 mV (0.40%)              3.39 mV (0.48%)              band-signoff-2
top's share at the partitions' pins, worst              1.736 mV (0.248%),           1.870 mV (0.267%),           ``make ir-sum``
                                                        ``u_band3``                  ``u_band4``
both levels summed, worst                               4.556 mV (0.651%),           5.256 mV (0.751%),           ``make ir-sum``
                                                        ``u_band3``                  ``u_band4``
requirement, pad to transistor                          14.0 mV (2%)                 14.0 mV (2%)                 requirements
left to the chip                                        9.44 mV (1.35%)              8.74 mV (1.25%)              2% less the sum
======================================================= ============================ ============================ =================

The requirements allow 2% of each rail from the pad to the transistor.
Sign-off places ideal sources at our bump sites, so our figures count the
drop from the bump site to the transistor. What the sum leaves is the
chip's share between its pads and our bump sites. The plan split the 2% as
1.5% at the top and 0.5% in a partition (Design review, DR-11). The chip's
share above follows the measured drop, not that split.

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
0x0000    ID               RO      block identifier, 0x4C504D01
0x0004    CTRL             RW      run, single, clear
0x0008    STATUS           RO/W1C  busy, result_valid, frame_error,
                                   band_error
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
  Liberty states. They have no layout in the kit, so the GDS has no layout
  inside them, and DRC and LVS take them at their LEF pins.
* **DRC on windows.** Sign-off's DRC deck runs on windows that it draws, not
  on the whole die. Other seeds draw other windows. Markers in the rules
  that stock blocks break too are counted and not judged. A DRC of the
  whole die has not been run.
* **One set of parasitics.** The kit's extraction gives one set of
  parasitics, and every corner is timed with it. The SS and FF parasitic
  files of each level are the same.
* **Top's setup figure.** The top's worst setup at SS is 0.0 ps, on a path
  that ends on the lockup latch into ``u_band0``, which borrows time.
  Sign-off's figure does not show the margin of the paths into flops,
  which the table below gives. The ingress port ``ig_valid`` has the least
  margin of the DSP ports (section Clock).
* **Partitions timed by their views.** The top's sign-off times each
  partition by its Liberty view, which leaves out the paths inside it.
  Both levels flat are timed by the project's own ``make flat-timing``.
  The partitions' cross-level hold budget of -35 ps is an estimate
  (Constraints and budgets, section Partition port budgets).
* **The DSP side at TT and FF.** D at TT and FF rests on the assumption
  that the chip's tree scales with ours. The chip confirms its own figures.
* **Scan capture.** The capture check simulates with zero delay and four
  random patterns, two a domain. It checks each flop's capture against its
  own D, not the circuit's timing. In each ``clk_core`` capture about half
  of the ``clk_core`` flops sit behind a clock gate whose enable is low, so
  they show only that they keep their bit. The outputs at the pins are not
  compared. No test patterns have been generated and no fault coverage
  has been measured.
* **Global routing.** Global routing ends with tracks over the derated
  capacity on a few gcell edges. None is short of real tracks, and detailed
  routing is clean at both levels.
* **Mutants.** The top's bench leaves three drawn mutants alive, each
  explained in Verification, section Mutant survivors. The one that touches
  integration is ``u_mgmt_if.u_ready_sync`` stuck at 1. It only moves the
  acknowledge of a request held through the release, which the interface
  does not bound.

============================================================ ================================================== ===========================
figure                                                       value                                              run
============================================================ ================================================== ===========================
worst setup at the top, SS                                   0.0 ps, ``u_readout.result_q[18][0]`` to           top-signoff-1
                                                             ``u_band0_scan_lockup``
worst setup into a flop at the top, SS                       +10.2 ps, ``u_readout.round_q[1]`` to              top-signoff-1
                                                             ``u_readout.ds_a_q[15]``
worst setup across the levels, SS                            +32.6 ps                                           ``make flat-timing``
worst hold, FF                                               +8.9 ps flat, inside a partition                   ``make flat-timing``
DRC windows checked, no violation                            245 of 1,225 top, 36 of 132 partition              top-signoff-1,
                                                                                                                band-signoff-2
markers in rules that stock blocks break, not judged         283,824 in 16 rules top, 12,416 in 11 partition    top-signoff-1,
                                                                                                                band-signoff-2
global routing over the derated capacity                     2 tracks on 2 edges top, 1 on 1 partition          top-signoff-1,
                                                                                                                band-signoff-2
mutants caught at the top                                    27 of 30, 17 of 20 in control                      top-signoff-1
``clk_core`` flops held by a gate in the two core captures   17,155 and 17,757 of 35,141                        ``make scan-capture-top``
``clk_mgmt`` flops changed in the two mgmt captures          3 and 4 of 71                                      ``make scan-capture-top``
============================================================ ================================================== ===========================

Hand-off views
==============

.. note::

   Placeholder. This section is replaced when the hand-off views, their
   target and their manifest are complete. It records what ``mk/handoff.mk``
   holds now.

``make handoff`` copies the views of a full build (``make signoff`` builds
both levels first) into ``build/handoff/``. A view that is missing or empty
fails the target.

=========================================== ==================================================
file                                        content
=========================================== ==================================================
``lpm_top.gds``                             routed top
``lpm_top.v``                               routed netlist of the top, partitions as instances
``lpm_top_ss.spef``, ``lpm_top_ff.spef``    extracted parasitics of the top
``lpm_top.sdc``, ``lpm_top_shift.sdc``      constraints of the top, func and shift
``lpm_band.gds``                            routed partition
``lpm_band.v``                              routed netlist of the partition
``lpm_band_ss.spef``, ``lpm_band_ff.spef``  extracted parasitics of the partition
``lpm_band.lef``                            partition abstract, with the segmented M6 supply
                                            stripes
``lpm_band_ss.lib``, ``_tt``, ``_ff``       partition timing views, one corner a session
``lpm_band.sdc``, ``lpm_band_shift.sdc``    constraints of the partition, func and shift
=========================================== ==================================================

Not among them yet:

* a manifest of the views,
* an abstract and timing views of ``lpm_top`` itself,
* ``constraints/lpm_top_insertion.tcl`` and sign-off's SDC procedures
  (``at_mean_arrival``, ``mean_clock_arrival``), which ``lpm_top.sdc``
  sources,
* the bump map ``signoff/lpm_top_power.toml`` and the chain files.
