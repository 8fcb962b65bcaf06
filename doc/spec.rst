=============================
Cessnock-LPM specification
=============================

The longitudinal power monitor (LPM) estimates the optical power of a fiber link
against distance from the spectrum that the dispersion equalizer of a 1.6T
coherent DSP already computes. It correlates four-wave-mixing (FWM) products of
spectral bins at a set of frequency offsets and band separations. The phase of
each product rotates with the distance at which it was generated, so mapping the
correlations onto a phase ramp gives power against distance on a 32-point grid.

The block is one top level, ``lpm_top``, and eight copies ``u_band0`` to
``u_band7`` of one hardened partition, ``lpm_band``. The core runs on
``clk_core`` at 1.25 GHz (0.800 ns, 160 GS/s over 128 samples a cycle), the
speed grade. The same layout serves the base grade at 1.171875 GHz
(0.853333 ns, 150 GS/s), since every budget that the DSP sets is absolute
and the cycle behaviour is the same at both. The register port runs on
``clk_mgmt`` at 200 MHz, asynchronous to the core.

This document is the reference for the RTL, the Python model in ``model/`` and
the testbenches. What the DSP and software see (ports, frames, control,
registers, register port and reset) is in the Cessnock-LPM interface. The requirements of the customer (Cessnock-LPM requirements)
and the architecture (Cessnock-LPM architecture) bind where this text says
less.

Data formats
============

A spectral bin is a 32-bit word of four 8-bit two's complement fields.

======= ======= ==========================
bits    field   meaning
======= ======= ==========================
7:0     X_I     X polarization, in-phase
15:8    X_Q     X polarization, quadrature
23:16   Y_I     Y polarization, in-phase
31:24   Y_Q     Y polarization, quadrature
======= ======= ==========================

A snapshot is a frame of 2048 bins in 256 beats of ``ig_data[255:0]``. Beat
``t`` (0 to 255) carries bins ``8t`` to ``8t+7``, with bin ``8t+i`` in
``ig_data[32i+31:32i]``. Band ``p`` is bins ``256p`` to ``256p+255``, that is
beats ``32p`` to ``32p+31``, and partition ``p`` holds it.

In a partition, the own band's bin ``n`` (0 to 255) sits in capture word
``n[7:3]`` at bits ``32*n[2:0]+31 : 32*n[2:0]``. The partner buffer holds bins
``2w`` (bits 31:0) and ``2w+1`` (bits 63:32) in word ``w``.

Arithmetic
==========

For one polarization, let ``A(n)`` be the own band's complex bins and ``B(n)``
the partner band's, each ``re + j*im`` from the 8-bit I and Q fields. For
frequency offset ``k`` (1 to 16):

* ``P1 = A(n) * conj(A(n+k))``, exact, 17-bit signed real and imaginary parts:
  ``P1r = Ar*Cr + Ai*Ci``, ``P1i = Ai*Cr - Ar*Ci`` with ``C = A(n+k)``.
* ``P2 = conj(B(n)) * B(n+k)``, exact, 17-bit: ``P2r = Br*Er + Bi*Ei``,
  ``P2i = Br*Ei - Bi*Er`` with ``E = B(n+k)``.
* ``Q = P1 * P2``, exact, 33-bit: ``Qr = P1r*P2r - P1i*P2i``,
  ``Qi = P1r*P2i + P1i*P2r``.
* Each part is rounded to 24 bits: ``round(x) = (x + 256) >>> 9``
  (arithmetic shift, round half up).
* ``C(d,k) = sum over n = 0 .. 255-k of round(Q(n))``, 32-bit I and Q. The sum
  cannot overflow: ``|Q| <= (2 * 128^2)^2 = 2^30``, so ``|round(Q)| <= 2^21``,
  and there are at most 255 terms.

Offsets start at 1, not 0. At ``k = 0`` every product is real and positive
(``|A(n)|^2 |B(n)|^2``) and carries no distance. It would add the same pedestal
to every grid point, so it is not computed. Offset ``k`` is stored at entry
``k-1``.

The lane of the X polarization uses the X fields and writes bank X; the lane of
the Y polarization uses the Y fields and writes bank Y.

Rounds and separations
----------------------

A snapshot has eight rounds ``d = 0 .. 7``. In round ``d`` partition ``p``
takes partner band ``q = (p + d) mod 8``, at separation ``s = d`` when
``p + d < 8`` and ``s = d - 8`` otherwise. Round 0 correlates each band with
itself (``s = 0``). Its products are real and positive for every ``k`` (the
band's own intensity correlation), so round 0 is computed and stored like the
others but is not mapped: the readout skips it. Rounds 1 to 7 each have two
separation groups, ``s = d`` (partitions ``0 .. 7-d``) and ``s = d - 8``
(partitions ``8-d .. 7``).

Fold
----

For round ``d >= 1``, offset ``k`` and group ``s``:
``F(s,k) = sum over the partitions p of group s of (C_X(p,d,k) + C_Y(p,d,k))``,
36-bit signed I and Q, exact.

Map
---

The phase of grid point ``j`` (0 to 31) is
``phi(s,k,j) = (DISP_STEP * s * k * j) mod 2^16``, with ``s`` negative in two's
complement. The phase generator adds the step ``DISP_STEP * s * k mod 2^16``
once a grid point. The table index is ``phi[15:6]`` (10 bits), and

* ``COS[i] = floor(2047 * cos(2*pi*i/1024) + 0.5)``,
* ``SIN[i] = floor(2047 * sin(2*pi*i/1024) + 0.5)``,

both 12-bit signed. The term is ``F_I * COS[i] + F_Q * SIN[i]`` (exact, 49-bit).
Each grid accumulator ``P(j)`` is 64 bits, two's complement. One full-scale
snapshot reaches about ``2^51`` and a window is at most ``2^8`` snapshots, so
64 bits cannot overflow.

Publish
-------

At the end of an averaging window ``GRID[j] = sat32(P(j) >>> RESULT_SHIFT)``:
an arithmetic shift right (toward minus infinity) followed by saturation to
``[-2^31, 2^31 - 1]``. There is no division by the number of snapshots.

Schedule
========

A round is one transfer followed by 16 sweeps, in all partitions at once.

* Transfer: every partition sends its own band, bin 0 first, one bin a cycle
  on ``xo_data``. The crossbar delivers band ``(p + d) mod 8`` to partition
  ``p`` on ``xi_data``, which writes it into its partner buffer.
* Sweeps ``k = 1 .. 16``, back to back: each streams ``m = 0 .. 255`` from the
  capture SRAM and the partner buffer, one bin a cycle. A product is formed
  when ``m >= k``, from ``A(m-k), A(m), B(m-k), B(m)`` (``n = m - k``). At the
  end of the sweep the two lanes' sums are written to banks X and Y at entry
  ``{d, k-1}``.
* ``sq_done`` rises after the last bank write of the round.

The sequencer waits until all eight ``sq_done`` are high (the barrier), then
starts the next round. The readout of round ``d`` starts at the barrier that
ends it and runs while the next round computes. A snapshot is complete when
its round 7 readout has finished.

Readout of a round (``d >= 1``): for ``k = 1 .. 16``, 16 bank reads
(partitions 0 to 7, bank X then bank Y) on the readout chain, the fold of the
two groups, then 64 multiply-accumulates: group ``s = d`` for ``j = 0 .. 31``,
then group ``s = d - 8`` for ``j = 0 .. 31``. Reads for the next ``k`` overlap
the MACs of this one: the readout runs 17 slots of 64 cycles, with the bank
reads in cycles 16 to 31 of a slot, and 7 cycles to drain, so a round's
readout takes 1,095 cycles.

Readout stages. For the 0.800 ns clock the work between the readout's
registers was moved, and no carry in a wide sum runs further than 9 bits in
a cycle. Every output is the same as in release 1.4, cycle for cycle, except
a read of ``GRID`` inside the publish pass. The result bank moves down one
entry at each of the pass's 32 writes, and the read index turns with a
count of those writes (``result_turn_q``), so a read of ``GRID[j]`` after
``m`` writes takes entry ``j - m`` (mod 32), which holds the old or the new
value of point ``j``. Release 1.4 read entry ``j``, another point's value.
``make lockstep`` runs release 1.4's readout beside this one on the same
random stimulus and compares every output in every cycle, with release
1.4's bank read at the turned index.

* Phase steps: ``DISP_STEP * s`` of both groups is formed a byte a cycle in
  cycles 1 to 4 of slot 0 and loaded into the steps in cycle 5 (formed in
  cycles 1 and 2 and loaded in cycle 3 before). After each MAC slot a step
  adds its lower byte in the slot's last cycle and its upper byte in the next.
* Phase: the lower byte of a grid point's phase is formed a cycle ahead of
  the upper byte.
* Folds: four 9-bit segments with the carries between them held (two 18-bit
  halves before). The zeros on the readout chain in cycles 37 to 39 are added
  too, which leaves no carry held when the fold moves to its hold register.
* Products: the table values enter the multiplier as radix-4 Booth digits, 13
  rows that the first MAC stage sums to four (25 rows before).
* Ring: a slice's entry is added to its 16 bits of the term's two carry-save
  rows a cycle before the slice turns, in 4-bit parts for both carries in, so
  that the slice only picks the parts by the carry from the slice below. The
  term's bits are no longer resolved in 16-bit sums of their own.

Throughput: a round is ``261 + 16*256 + 10 = 4,367`` cycles from ``sq_go`` to
``sq_done`` (the transfer up to the last partner write at ``T+260``, sixteen
sweeps with no gap, and the front end, lane and bank write), so a snapshot is
about 35,000 cycles with the barriers (the top adds 7 cycles a round between a
barrier and the next ``sq_go``), plus capture stalls, against the limit of
38,000. The
testbench prints ``FIGURE snapshot_cycles N``, the number of core cycles
between two consecutive snapshot completions in steady state with the DSP always
ready. ``LAST_CYCLES`` counts the same.

Capture collisions
------------------

Frames arrive while the previous snapshot computes. A capture write takes the
capture SRAM's single port at the broadcast's fixed time and always wins. When
the own stream wants to read in the same cycle, the partition's stream front end
(SRAM reads, serializer, tap lines) holds for one cycle and a bubble enters the
lanes. A frame gives each partition 32 consecutive writes, and a read that
meets them waits for the last one, so a frame holds a sweep for at most 32
cycles. The barrier realigns the partitions.

``ig_ready`` is low from five cycles before the first capture read of each
transfer until the transfer ends, so a partition that is sending is never
written.

Fixed latencies
===============

Broadcast, 4 cycles. A beat accepted at the pins at edge ``t`` is written into
the capture SRAM of its partition at edge ``t+4``:

======= ============================================================
edge    register
======= ============================================================
t       E0, pin register (top, west edge)
t+1     E1, spine register (top)
t+2     E2, tap register (top, one per partition pair: 0/4, 1/5, 2/6, 3/7)
t+3     E3, partition input register (``lpm_band``)
t+4     capture SRAM write
======= ============================================================

The ingress decides at the edge where a beat is taken: state, ``ig_ready``,
``snap_req``, the held request, the owed frame, the events and the write
into E0 take ``ig_valid`` and ``ig_sof`` of that edge. They are one-bit
registers, and the pins only select among next values worked out from
registers. A decision taken from E0 instead would come a cycle late:
``ig_ready`` would still be high in the cycle after a frame's last beat, and
a beat offered there would be taken. The wide logic runs behind E0, which
also holds a copy of ``ig_valid``: the beat index and the idle counter are
updated a cycle after the pins, from that copy and the registered write and
bind, and their compares (last beat, ``FRAME_TIMEOUT`` reached) are worked
out a cycle ahead for both values of ``ig_valid``. The pins thus reach no
counter, as the 0.800 ns clock needs.

The unit's reset comes through the reset pipeline, two core edges after the
core synchronizer's output falls. That output also reaches the ingress
(``assert_rst_n``) and forces the next values of ``ig_ready_q`` and
``snap_req_q`` low, so both ports are low from the first core edge after
``rst_n`` falls, and no beat is taken at the two edges before the unit's
own reset. Otherwise the ingress's outputs are release 1.4's in every
cycle. The lock-step test (``make lockstep``) compares them every cycle and
allows only the differences that the early drop of ``ig_ready`` causes
until both units are in reset (Verification, section Lock-step tests).

Crossbar, 6 cycles. The sender's first capture read of a transfer is at edge
``T``:

======= ============================================================
edge    register
======= ============================================================
T+1     word register (sender)
T+2     send register, drives ``xo_data`` (sender)
T+3     rotator register at the destination tap (top)
T+4     input register (receiver)
T+5     pairing register (receiver)
T+6     partner buffer writes bins 0 and 1
======= ============================================================

Then a word every two cycles until bins 254 and 255 at ``T+260``. Both latencies
are checked by assertions in the RTL, one for each stage, on every transfer and
every beat of the benches.

Status bits
===========

``STATUS`` holds four sticky bits and ``busy``, all registers on
``clk_core`` in ``regs``. In each core cycle let ``w`` be bits 4:1 of the
data of a ``STATUS`` write done in that cycle (0 when there is none), and
let the events be those of the same cycle:

* ``publish``: the publish pulse of a window, in the cycle after the edge
  at which ``RESULT_SEQ`` counts;
* ``drop``: a frame is dropped and counted (Cessnock-LPM interface, Frames);
* ``sq_err``: any partition pulses ``sq_err``.

At the edge that ends the cycle:

=========================== =================================================================
bit                         next value
=========================== =================================================================
``result_valid`` [1]        ``(result_valid and not w[1]) or publish``
``frame_error`` [2]         ``(frame_error and not w[2]) or drop``
``band_error`` [3]          ``(band_error and not w[3]) or sq_err``
``result_overrun`` [4]      ``(result_overrun and not w[4]) or``
                            ``(publish and result_valid and not w[1])``
=========================== =================================================================

So an event wins over a W1C of its own bit in the same cycle, and a W1C of
``result_valid`` in the cycle of a publish counts as a clear in time: the
publish finds no unread result. A publish that finds ``result_valid`` set
from an earlier publish sets ``result_overrun``. Reset clears all four bits.
``CTRL.clear`` changes none of them, and a write of 0 to a bit leaves it.
``busy`` (bit 0) is read-only and follows its conditions one cycle late
(Cessnock-LPM interface, Modes). A read returns the bits as they are at the
start of the cycle in which it is done.

``ID`` reads ``0x4C504D02``: ``0x4C504D`` ("LPM") and the revision 0x02 in
bits 7:0. Revision 0x01, releases up to 1.2, had no ``result_overrun``
(``STATUS[4]`` read 0). The reference model's ``status_next`` and
``LPM_ID`` (``model/lpm_model.py``) state the same rules.

Partition interface
===================

Every pin of ``lpm_band`` is on its spine-facing edge. ``rst_n`` is synchronous
and comes from the top's reset pipeline, so all eight partitions leave reset on
the same edge.

============ ===== ===== ==========================================================
port         dir   width meaning
============ ===== ===== ==========================================================
clk_core     in    1     core clock
rst_n        in    1     synchronous reset, active low
bc_valid     in    1     capture write strobe for this partition (from E2)
bc_addr      in    6     capture word: {half, beat[4:0]}
bc_data      in    256   capture data, one beat
xo_valid     out   1     a bin of the own band is on xo_data (send register)
xo_data      out   32    the bin
xi_valid     in    1     a partner bin is on xi_data (rotator register)
xi_data      in    32    the bin
sq_go        in    1     one-cycle pulse: start round sq_round on half sq_half
sq_round     in    3     round d
sq_half      in    1     capture half that holds the snapshot
sq_done      out   1     high from the round's last bank write to the next sq_go
sq_err       out   1     one-cycle pulse: sq_go arrived while a round was running
ro_en        in    1     read one accumulator entry
ro_addr      in    8     {bank, d[2:0], k-1 [3:0]}; bank 0 is X, 1 is Y
ro_valid     out   1     high three edges after ro_en
ro_data      out   64    {C_Q[31:0], C_I[31:0]}; all zero while ro_valid is low
scan_en      in    1     scan shift enable, also the clock gates' test enable
scan_in      in    1     scan chain input
scan_out     out   1     scan chain output (tied low in RTL; the chain is stitched in layout)
============ ===== ===== ==========================================================

Command timing. The partition registers ``sq_go``, ``sq_round`` and ``sq_half``
at edge ``G``; its first capture read of the transfer is at ``T = G + 1``, and
``xo_valid`` is high from ``T+2`` to ``T+257``; ``xo_data`` holds its last bin
while ``xo_valid`` is low. Partner writes follow ``xi_valid``, so the receiver
does not need ``T``. The sweeps start once the partner buffer is complete: the
first sweep reads the capture SRAM at ``T+261``. ``sq_done`` falls at ``G`` and rises after the last
bank write. An ``sq_go`` while ``sq_done`` is low is ignored and pulses
``sq_err``; after reset ``sq_done`` is high.

Readout timing. ``ro_en`` and ``ro_addr`` are registered at edge ``R``, the bank
is read at ``R+1`` and the output register loads at ``R+2``, so ``ro_valid`` and
``ro_data`` are valid after ``R+2``. Reads of entries of round ``d`` while round
``d+1`` is written are always to other entries: the banks are 1R1W.

Modes of operation
==================

``func``
    ``scan_en`` is 0 (case analysis). Both clocks run.

``shift``
    Both clocks at 10 ns; ``scan_en`` is high and timed as an input.

Scan. Every flop is a scan flop, except the four flops of the two reset
synchronizers: they need an asynchronous reset, and the kit's scan flop has
none. Each partition has one chain. At the top,
chain ``c`` (0 to 7) runs through a share of the top's ``clk_core`` flops and
then partition ``c``; chain 8 holds the ``clk_mgmt`` flops. A lockup latch sits
where a chain passes from one clock tree to another, and no chain ends on a
synchronizer's first stage. The top's part of chain ``c`` ends on a register
that drives partition ``c`` alone and sits beside its pins (the round command
register ``u_seq.port_round_q`` of that partition), and the lockup latch sits
beside the partition's ``scan_in``. In func the path into the latch is then
short, so the latch opens after its data has arrived and borrows no time.

Scan capture. Each capture pulses one clock domain only, ``clk_core`` or
``clk_mgmt``; the other clock is held low. ``scan_en`` is low for exactly that
one pulse: it falls after the last shift edge of the load and rises before the
first shift edge of the unload. The lockup latches and the partitions' flops
belong to ``clk_core``. Reason: the crossings between the two domains carry no
hold check in any mode. If both clocks pulsed in one capture, a ``clk_mgmt``
flag launched from its short tree would reach a ``clk_core`` flop whose edge
arrives up to 595 ps later, and that flop would capture the new value instead
of the one that the pattern predicts.

Clock gating. ASAP7 integrated clock gates, behind the wrapper
``lpm_clock_gate``, gate the wide enabled registers: tap registers, the
partition input register, tap lines, lanes, readout and grid accumulators. Their
test enable is ``scan_en``.

Each SRAM clock pin of a partition has a gate of its own, also an
``lpm_clock_gate``, so that a pin sees an edge only in the cycles where its
port is accessed. The SRAM views charge a fixed energy for every edge at the
clock pin, whatever the enables say, and the six pins took 18.9 mW of the
partition's 40.6 mW before the gates (estimate on the SRAMs' typical-only
views). The enables are the port's own access signals, which come from
registers through at most a few gates:

=========================== ======================== ========================================
SRAM pin                    gate instance            enable
=========================== ======================== ========================================
``u_capture_ram.u_ram/clk`` ``u_capture_ram.u_gate`` ``write | read`` (the macro's ``ce_in``)
``u_partner_ram.u_ram/clk`` ``u_partner_ram.u_gate`` ``write | read`` (the macro's ``ce_in``)
``u_bank.u_ram/wclk``       ``u_bank.u_write_gate``  ``write`` (the macro's ``wen_in``)
``u_bank.u_ram/rclk``       ``u_bank.u_read_gate``   ``read`` (the macro's ``ren_in``)
=========================== ======================== ========================================

The bank rows hold for both banks (``g_lane[0]`` and ``g_lane[1]``). A gate
passes the edge in which its enable is high, so the macro sees the same
accesses as with a free-running clock, and its read data holds between reads
as before. In shift, ``scan_en`` opens every SRAM gate. In the layout each
gate's clock input hangs one to three levels above the register tree's leaf
drivers, with a clock buffer at the SRAM pin, since the gate's cell alone
cannot drive the 25 fF pin within the 320 ps slew limit; the pin's arrival
is balanced to the flops' mean at SS.

Floorplan
=========

The block is a rectangle of about 2:1. The eight partitions sit in two rows of
four, with the top's logic in a spine between the rows. ``u_band0`` to
``u_band3`` form the north row, west to east, mirrored about x so that their
pins face the spine. ``u_band4`` to ``u_band7`` form the south row as drawn.
The spine carries about 600 horizontal wires: the broadcast (258), the crossbar
source bus (256), the readout chain (64) and the commands. It is 40.5 um tall.
The channels between partitions are plain: top routing, the clock trunk and
repeaters only, at most 12 um wide.

The ingress pins (``ig_*``, ``snap_req``) sit on the west edge within the
spine's span, so the broadcast runs east along the spine. Clocks, reset and the
register port sit on the north edge in the centre channel; scan sits on the
south edge in the centre channel.

Partition outline. The outline comes from 54% utilization of the standard
cells after scan, grown by 12% for the clock tree, repair and taps, plus the
four SRAMs. The 12% is the growth measured on the first signed-off layout
(3,099.8 um2 of placed cells against 2,769.9 um2 after the scan swap):

=============================== ============
item                            area (um2)
=============================== ============
cells after synthesis           2,509.6
scan flops (swap)               260.3
growth for tree and repair      332.4
SRAMs                           2,479.0
core at 54%                     10,346.4
=============================== ============

The core is 108.86 x 95.04 um inside a die of 113.18 x 99.36 um (11,246 um2
against the outline goal of 11,250 um2). The sizing never makes the die
larger than the goal: synthesis for 0.800 ns gives about 200 more cells, and
the core then keeps its height and runs at about 54.8%. The core's width keeps a fixed
remainder (0.864 um) modulo 5.4 um, twice the 2.7 um pitch of the core's
vertical M5 straps.
The two banks sit at the east edge, so this remainder sets where their M4 pins
fall between the straps; a core 1.5 um narrower put bank Y's pins 1.3 um
from a strap's via stack, and detailed routing did not close there. The
four SRAMs sit flush on the south edge: the capture SRAM (33.25 x 46.8 um) at
the west end nearest the broadcast input, then the partner buffer, then banks
X and Y nearest the lanes and the readout pins. Their pins, all on one side on
M4, face the channels between them, with a strip for hold buffers (about five
an input) in front of each pin side. Every signal pin of the partition is on
its north edge on M5 and M6, grouped west to east as ``bc_*``, ``xo``/``xi``,
reset, ``sq_*`` and scan, then ``ro_*``, with ``clk_core`` at the centre.

The top's die is 486.22 x 240.30 um (116,838 um2 against the outline goal
of 118,000 um2): four partitions and three 10.8 um channels wide, two
partitions and the 40.5 um spine tall, with a margin of two rows.

Spine placement. The spine is about a fifth full, but every horizontal wire
of the top must cross it, so the cells are placed to spread those wires over
its rows:

* Each register that drives a partition's input is held at the spine's edge
  beside that pin during global placement. A register that feeds both
  partitions of a column (the broadcast taps) is held between them.
* The logic that serves one held register alone goes with it. For the
  crossbar this puts each destination's 8:1 mux at its own tap, as the plan
  draws it, and not at the mean of the eight sources that all muxes share.
* Each bus is spread over a band of rows by bit (bit mod 16): the taps over
  the middle half of the spine, the crossbar's muxes over the quarter inside
  each edge. The buses' trunks then run in the rows of their pins.
* The readout chain is built as a chain: one OR gate a column takes in the
  column's two partitions, from both ends of the spine towards ``ro_in_q``.
  Synthesis gives a balanced tree instead, whose eight inputs each ran to the
  register on a wire of their own. Each chain gate is held through global
  placement at the mean x of its two ``ro_data`` pins, even bits in the
  north quarter of the spine and odd bits in the south, so that each edge
  carries half of the chain. Left free, the placer put all of a column's
  gates at one edge, and the seed chose which.
* A soft blockage over the middle half of the spine at each column's
  crossbar pins keeps other logic out of the rows that carry the source bus
  down to that column's muxes. Cells that the placer leaves inside it stay
  where they are; only cells in the channels are moved, to the spine.
* The placement density is 0.40, and the placer's routability target is
  0.7, so that it swells cells in crowded gcells early enough to leave room
  for the tree, the repairs and the hold buffers.

With these the global routes of the top end with no gcell edge over the
derated capacity (the platform's 25% on M2 to M7) at each of the placer's
seeds 1 to 7 (runs top-route-6 and top-route-7), where the flow's seed is 1.
In top-route-5 the busiest line across the spine was crossed by 1,260
route guides on M2, M4 and M6, where the balanced tree and the gathered
muxes gave 1,632.

Layers. Partitions route on M1 to M6 and bring their supply out as M6 straps.
Their M5 straps stand 2.7 um apart, so that no row end beside an SRAM is
far from a strap of each rail.
The top routes signals on M1 to M7. In the spine and channels its rails rise
on M3 straps (5.4 um apart) and M6 straps to M7, with one-cut via stacks from
M3 to M6, so that the supply takes few M4 tracks from the spine's buses. Its
M7 straps land on the partitions' M6 pins, and M8 and M9 form a mesh fed from a bump array at 40 um a rail (plan
figure, from the static IR budget: 1.5% at the top plus 0.5% in a partition).

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later fix can be made in
metal only, once the base layers are frozen. A cluster holds enough to build
a register bit with a load enable and a two-level cone in front of it:

=========== ========================= ===== ==========================================
kind        cell                      count use
=========== ========================= ===== ==========================================
flop        ``SDFHx1_ASAP7_75t_L``    2     the design's own scan flop
flop        ``SDFHx2_ASAP7_75t_L``    1     a flop for a longer load
NAND2       ``NAND2x1``, ``NAND2x2``  2, 1  cone
NOR2        ``NOR2x1``, ``NOR2x2``    2, 1  cone
inverter    ``INVx1``, ``INVx3``      3, 1  ``QN`` to ``Q``, mux select, cone
buffer      ``BUFx2``, ``BUFx4``      1, 1  a longer net, a slow path's hold
AO22        ``AO22x1``                2     2:1 mux (the kit has no mux cell)
AOI21/OAI21 ``AOI21x1``, ``OAI21x1``  1, 1  cone
AOI22/OAI22 ``AOI22x1``, ``OAI22x1``  1, 1  cone
XOR2/XNOR2  ``XOR2x1``, ``XNOR2x1``   1, 1  compare, parity
tie         ``TIELOx1``               4     holds the cluster's inputs low
=========== ========================= ===== ==========================================

All cells are of the LVT flavour (``_L``), the flavour of the design's
flops. A load enable takes one flop, one AO22 and two inverters, so a
cluster holds two enabled bits, or one with a cone of up to six gates.

Every input of a spare is tied low through its cluster's own ``TIELOx1``
cells, at most 16 pins a tie, and every output is left open. A spare flop's
``CLK``, ``D``, ``SE`` and ``SI`` are tied low like the rest: the flop loads
no clock net, is no sink of the tree and stays out of the scan chains. A
change that uses one connects ``CLK`` to a leaf net of the tree nearby and
leaves ``SE`` low, so the new bit is not scanned. Spares are named
``spare_cNN_<kind>_<n>`` and their ties ``spare_cNN_tielo_<n>``. They are
placed FIXED after the power grid (``flow/common/spare_cells.tcl``), two sites
apart so that the router can reach every pin, and marked dont_touch, ties and
tie nets included, so that repair and the tree leave them alone. The flops
are not marked, since a dont_touch flop stops the tree builder; nothing else
touches them.

Each standard cell must lie within 40 um (Manhattan) of a cluster's centre,
so that a patch wire stays short, and the spares must be at least 1% of a
level's placed standard cells.

* ``lpm_band``: a grid of four columns and three rows over the core (27.2 x
  31.7 um pitch). A grid point on an SRAM, grown by 3 um, moves to the
  nearest free point beside or above it, or is dropped when that is more
  than a quarter pitch away: the points on the capture SRAM and on the
  partner buffer are dropped, since their neighbours reach the SRAMs' edges.
  Ten clusters of 23 spares remain (``flow/lpm_band/spare_cells.tcl``). The
  hold-buffer strips beside the SRAMs stay free.
* ``lpm_top``: fourteen clusters on the spine's centre line, 34.6 um apart.
  The spine is 40.5 um tall, so a cell at its edge is 20.3 um from the line
  and at most 17.3 um along it from a cluster. The centre channel carries the
  ports at both die edges, and their buffers line it from the spine to the
  edge, so it gets two clusters in each half, 40 and 80 um from the spine.
  The plain channels get none. Spares keep clear of the top's M3 straps,
  which the legalizer does not allow over a cell's pins
  (``flow/lpm_top/spare_cells.tcl``).

``make report-spares`` checks both levels' final layouts against these
rules, and ``make spare-leakage`` gives the spares' leakage at SS.

Clocking
========

One tree of ``clk_core`` serves both levels. The top's tree runs a trunk from
the north-centre pin down the centre channel to the spine, then a balanced tree
along the spine to the eight partition clock pins and the top's own leaf
clusters. The partition's internal insertion is given to the top's tree
builder, so that the top's flops land at the partitions' flop arrival.

=========================================== ============
item                                        budget
=========================================== ============
pin to partition clock pin                  330 ps
partition pin to flop or SRAM clock pin     250 ps
insertion, pin to any sink                  at most 595 ps
skew inside a partition                     40 ps
spread among the eight partition pins       20 ps
top flops against the partitions' mean      20 ps
skew over the whole domain                  at most 100 ps
=========================================== ============

The SRAM clock pins hang on the register tree and are balanced with the flops.
Their 50 ps input hold is fixed with buffers on the data paths. Hold across
the levels is fixed on data paths too, never by padding the tree: the cap of
595 ps leaves no room. With 5% OCV on about 350 ps of tree that the two levels
do not share, a crossing path loses about 35 ps of hold, which the partition's
port budgets carry.

The DSP's launching flops are balanced to 595 ps by the chip's tree. Port
delays count from the mean arrival at our port registers and are widened by the
difference D, as the constraints document derives. The earlier our port
registers are clocked, the larger D and the less time the ingress pins have.
At 0.800 ns the partition holds about 190 ps of its own tree, less than its
250 ps, so the trunk puts the partition pins between 300 and 315 ps (aimed
at 330 ps on the placement's estimates) and the port registers near 490 ps. D is then
about 105 ps at SS, and the whole insertion stays near 510 ps.
