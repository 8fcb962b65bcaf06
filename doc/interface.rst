======================
Cessnock-LPM interface
======================

This is what the DSP and software see of the monitor: the ports of
``lpm_top``, the ingress stream and its frames, the control of snapshots and
averaging windows, the registers, the register port and the reset. It is meant
to be complete enough to verify the block from its ports. Where two requests
can meet on one register or resource, the outcome is given, or the text says
that the order is free. The arithmetic and schedule are in the Cessnock-LPM
specification.

Ports
=====

=============== ===== ===== ======================================================
port            dir   width meaning
=============== ===== ===== ======================================================
clk_core        in    1     core clock, 1.25 GHz (0.800 ns)
clk_mgmt        in    1     register port clock, 200 MHz
rst_n           in    1     reset, active low, asynchronous at the pin
ig_valid        in    1     ingress beat valid
ig_sof          in    1     first beat of a frame
ig_data         in    256   eight bins
ig_ready        out   1     the block takes the beat offered at the next edge
snap_req        out   1     one-cycle pulse: send one frame
reg_req         in    1     register request (clk_mgmt)
reg_we          in    1     write
reg_addr        in    16    byte address
reg_wdata       in    32    write data
reg_ack         out   1     register acknowledge
reg_rdata       out   32    read data, valid while reg_ack is high
scan_en         in    1     scan shift enable
scan_in         in    9     chain inputs
scan_out        out   9     chain outputs (tied low in RTL)
=============== ===== ===== ======================================================

The ingress is a valid/ready stream on ``clk_core``. A beat is taken at an edge
where ``ig_valid`` and ``ig_ready`` are both high. ``ig_ready`` and ``snap_req``
are driven from registers. ``ig_ready`` in a cycle reflects every beat taken up
to the edge that starts it. ``snap_req`` pulses are always separated by at
least one low cycle. A request that falls due in the cycle after a pulse goes
out one cycle later, and requests that fall due together make one pulse.

Frames
======

Each ``snap_req`` pulse allows exactly one frame. The block requests a frame
only while it runs, no frame is owed, and a capture half is free. The frame is
bound to the free half at its ``ig_sof`` beat.

The ingress is in one of four states.

=========== ========== ===========================================================
state       ig_ready   beats taken
=========== ========== ===========================================================
IDLE        low        none
WAIT        high       a frame is owed: an ``ig_sof`` beat starts it
FRAME       high       beats 1 to 255 of the frame, written to its half
DISCARD     high       beats are taken and dropped
=========== ========== ===========================================================

``ig_ready`` is also low, in WAIT, FRAME and DISCARD, for 259 cycles around
each transfer: from five cycles before the transfer's first capture read
(edge ``T-5``) to ``T+253``. A beat taken just before the window is written at
``T-1``, and the first beat after it is written at ``T+259``, after the last
capture read of the transfer.

Rules, for each beat taken:

* WAIT, ``ig_sof`` high: beat 0 of the frame; go to FRAME.
* WAIT, ``ig_sof`` low: missing start. The frame is dropped, the beat is
  discarded, and the block re-requests (a new ``snap_req`` at the edge where
  the bad beat is taken) and goes to DISCARD with a frame owed.
* FRAME, ``ig_sof`` low: written. After beat 255 the half is full and the state
  is IDLE. Requests go out only from IDLE, so ``ig_ready`` is low for at least
  one cycle between two frames.
* FRAME, ``ig_sof`` high: early start. The frame is dropped, its half is free
  again, this beat is discarded, and the block re-requests and goes to DISCARD
  with a frame owed.
* DISCARD with a frame owed, ``ig_sof`` high: beat 0 of the owed frame; go to
  FRAME. With ``ig_sof`` low the beat is dropped silently.
* DISCARD with no frame owed: every beat is dropped silently.

A drop counts once in ``ERR_COUNT`` and sets ``STATUS.frame_error``. Beats that
are dropped silently count nothing and request nothing, so the remainder of a
bad frame costs one error and one request.

Timeout. A counter counts cycles in which ``ig_ready`` is high and no beat is
taken. A beat taken, a request or a timeout clears it. When it reaches
``FRAME_TIMEOUT`` (the compare is "at least", so a smaller value written takes
effect at once):

* in WAIT or FRAME, or DISCARD with a frame owed: the frame is dropped and
  counted, and the state is DISCARD, with a new request and the frame owed if
  the block still runs (``CTRL.run`` is 1 or a single window is open), or
  with no frame owed if it does not;
* in DISCARD with no frame owed: the state becomes IDLE.

``FRAME_TIMEOUT = 0`` disables every drop by timeout, in WAIT, FRAME and
DISCARD with a frame owed. DISCARD with no frame owed then ends at the first
idle ready cycle.

After reset the ingress is in DISCARD with no frame owed, so a frame that was in
flight at the reset is drained, and the first ``snap_req`` comes after
``FRAME_TIMEOUT`` idle cycles.

Control
=======

Averaging windows
-----------------

Results are published once an averaging window of ``2^AVG_LOG2`` snapshots.
A window starts at one of these events, and the configuration
(``DISP_STEP``, ``AVG_LOG2``, ``RESULT_SHIFT``) is copied at that moment:

* a write that sets ``CTRL.run`` from 0 to 1,
* a write of ``CTRL.single`` that starts a single window,
* a write of ``CTRL.clear``,
* each publish, in continuous operation.

The members of a window are the next ``2^AVG_LOG2`` snapshots whose round 1
readout begins after the window starts. Membership is decided at the barrier
that starts a snapshot's round 1 readout: a window start in that same cycle
makes the snapshot a member of the new window, a later one drops it.
Configuration written during a window takes effect at the next window. The
readout uses the copy until the publish.

A snapshot completes at the last grid update of its round 7 readout;
``SNAP_COUNT`` and ``LAST_CYCLES`` count there, for members and non-members
alike. ``LAST_CYCLES`` reads 0 until the second completion after reset. The
publish follows in a pass of 34 cycles that writes ``GRID[0]`` to ``GRID[31]``
in order; ``RESULT_SEQ`` and ``STATUS.result_valid`` change after the last
entry is written. A read of ``GRID`` during the pass returns the old or the new
value of each point, so software reads ``GRID`` after ``RESULT_SEQ`` has
changed. Capture halves are computed in the order their frames completed.

Modes
-----

* Continuous (``CTRL.run = 1``). Frames are requested whenever a half is free
  and no frame is owed. Each window publishes and the next starts at the end of
  the publish. A write with ``run = 1`` while run is 0 is a start; it also ends
  an open single window, and continuous operation takes over.
* Single (``CTRL.single`` written 1 with ``run = 0`` while ``STATUS.busy`` is
  low). One window is run: the block requests only the members that the window
  still needs, less the frames already owed, filling, captured or computing
  before their round 1 readout, publishes once, and then ``STATUS.busy`` falls.
  ``CTRL.single`` reads 1 until the publish. A write of ``CTRL.single`` while
  busy is ignored. A single window is ended by a clear (which restarts it) or
  by a start of continuous operation, not by ``run = 0``. Its end frees a
  captured half that has not started, as a stop does.
* Clear (``CTRL.clear`` written 1). The window restarts: every snapshot whose
  round 1 readout has begun contributes nothing more, the grid accumulators
  start again from zero with the next member, and the configuration is copied.
  The first result after a clear holds only whole snapshots of one
  configuration. In a single window the block requests what the new window
  still needs. Published ``GRID`` values and the STATUS bits
  ``result_valid``, ``frame_error``, ``band_error`` and ``result_overrun``
  are not changed by a clear.
* Stop (``CTRL.run`` written 0 while it is 1). No frame is requested after the
  write. A frame that is owed or arriving is drained (DISCARD, with the owed
  frame still taken and dropped silently; a frame in progress is dropped with
  no error counted; a timeout of the owed frame while draining counts as a
  drop), a captured half that has not started computing is freed, and a
  snapshot that has started computing finishes, with its readout. If those
  snapshots complete the window, it publishes; otherwise nothing is published,
  and no new window starts after a publish while run is 0. ``STATUS.busy``
  stays high until all of this is done; the next start begins a new window.
  A start before the owed frame has arrived ends the drain: that frame is
  taken as the first frame of the new run, and no other is requested for it.
* Clear is taken from any write of CTRL with bit 2 set, also while idle.

``STATUS.busy`` is high while the block runs, while a single window is open,
while a frame is owed or drained, and while any snapshot computes or is read
out. It is registered and follows these conditions one cycle late.

Registers
=========

Registers are 32 bits at byte addresses; ``reg_addr[1:0]`` is ignored.
Unmapped addresses read 0 and ignore writes. Writes to read-only registers are
ignored.

========= ============== ====== ============ ==========================================
address   name           access reset        content
========= ============== ====== ============ ==========================================
0x0000    ID             RO     0x4C504D02   block identifier: [31:8] 0x4C504D
                                             ("LPM"); [7:0] revision, 0x02
0x0004    CTRL           RW     0            [0] run; [1] single (write 1 to start,
                                             reads 1 while the window is open);
                                             [2] clear (write 1, reads 0)
0x0008    STATUS         RO/W1C 0            [0] busy (RO); [1] result_valid; [2]
                                             frame_error; [3] band_error; [4]
                                             result_overrun; bits 1 to 4 are cleared
                                             by writing 1
0x000C    DISP_STEP      RW     0            [15:0] phase step per unit of s*k*j
0x0010    AVG_LOG2       RW     0            [3:0] window of 2^AVG_LOG2 snapshots;
                                             a value over 8 is stored as 8
0x0014    RESULT_SHIFT   RW     0            [5:0] right shift at publish
0x0018    SNAP_COUNT     RO     0            snapshots completed since reset (wraps)
0x001C    ERR_COUNT      RO     0            frames dropped since reset (saturates)
0x0020    LAST_CYCLES    RO     0            core cycles between the last two snapshot
                                             completions
0x0024    RESULT_SEQ     RO     0            publishes since reset (wraps)
0x0028    FRAME_TIMEOUT  RW     2048         [15:0] idle ready cycles before a drop;
                                             0 disables the timeout
0x0100+4j GRID[j]        RO     0            published grid point j, j = 0 .. 31
========= ============== ====== ============ ==========================================

``STATUS.result_valid`` is set by each publish. ``STATUS.band_error`` is set when
a partition pulses ``sq_err``. ``STATUS.result_overrun`` is set by a publish
that finds ``STATUS.result_valid`` still set: software did not clear
``result_valid`` after the previous result, so that result was overwritten
unread. A write of 1 to ``result_valid`` before the publish, or in the same
core cycle, counts as read in time. No register holds more than 16 writable
bits, so only ``reg_wdata[15:0]`` crosses into the core. ``GRID`` reads 0
until the first publish.

Bits 1 to 4 of ``STATUS`` are sticky: an event sets the bit, a write of 1 to
the bit clears it, and a write of 0 leaves it. Reset clears them, and
``CTRL.clear`` changes none of them. The exact rule of each bit in each core
cycle is in the Cessnock-LPM specification, section Status bits.

The low byte of ``ID`` is the revision of the register map. Revision 0x01
(``ID = 0x4C504D01``, releases up to 1.2) has no ``result_overrun``: there
``STATUS[4]`` reads 0. Revision 0x02 (from release 1.3) adds it. Software
that supports both reads ``ID`` first.

Register port
=============

The port is a four-phase handshake, synchronous to ``clk_mgmt``:

#. the host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable;
#. the block raises ``reg_ack``, with ``reg_rdata`` valid for a read;
#. the host lowers ``reg_req``;
#. the block lowers ``reg_ack``.

Only one access is open at a time. ``reg_rdata`` is zero for a write and while
``reg_ack`` is low.

Crossing. ``mgmt_if`` (clk_mgmt) holds the request in registers and toggles a
request flag. ``regs`` (clk_core) sees it through a two-flop synchronizer, does
the access from the held registers, holds the read data and toggles an
acknowledge flag back through a two-flop synchronizer. The held address, data
and read data are qualified by the flags, so they are stable whenever they are
sampled in the other domain. Each path across is bounded by ``set_max_delay``
of one core period.

An access takes the two-flop flag synchronizer and three core cycles each way,
so ``reg_ack`` rises about 6 ``clk_mgmt`` cycles after ``reg_req``. The port
takes no request until the core has left reset and a ready flag from the core
has crossed into ``clk_mgmt``. A write is done in the core cycle that starts
at the third ``clk_core`` edge after the ``clk_mgmt`` edge that takes
``reg_req``, or the fourth when the synchronizer misses the first. CTRL acts
in that cycle, and the timeout compare uses a new ``FRAME_TIMEOUT`` two
cycles later.

Two accesses to one register have a fixed order, because only one access is
open at a time. A register write and a core event in the same cycle resolve as
follows:

* a W1C write and a setting event on the same STATUS bit leave the bit set;
* a W1C write of ``result_valid`` in the same cycle as a publish leaves
  ``result_valid`` set and does not set ``result_overrun``: the previous
  result counts as read in time;
* a write of ``CTRL.run = 0`` and a request in the same cycle suppress the
  request.

Reset
=====

The block has one reset pin, ``rst_n``. It is synchronized separately in each
domain (two flops with asynchronous assertion and synchronous release). No
other flop has an asynchronous reset. In the core, a reset pipeline of equal
depth reaches the top's logic and the eight partitions, so every core register
leaves reset on the same edge.

``rst_n`` must be low for at least 40 ns: eight ``clk_mgmt`` cycles, which is
more than the core's synchronizer and pipeline and the handshake's two-flop
paths need. Every core unit and partition leaves reset at the fourth core edge
after the pin's release (two synchronizer flops, one spine flop, one flop per
destination). That edge is the last that loads reset values, so ``ig_ready``
rises after the fifth.

There is no reset of one domain alone: the pin resets both domains. The two
domains leave reset at different edges. While either domain is in
reset, ``reg_ack`` stays low and no access is done: a request raised then is
served once both are out of reset. In the core, reset empties every pipeline,
frees both capture halves, sets every partition's ``sq_done``, and puts the
ingress in DISCARD with no frame owed. ``ig_ready`` and ``snap_req`` are low
from the first ``clk_core`` edge after ``rst_n`` falls until the core leaves
reset. Registers take their reset values.

