============
Verification
============

The benches are written from the specification and the interface document,
not from the RTL. The top bench (``tb/lpm_top_tb.sv``) has nine runs and the
band bench (``tb/lpm_band_tb.sv``) two; each publish is compared with the
Python model's per-frame grid sums. ``make sim-top sim-band`` runs them with
the RTL's assertions on, which check both fixed latencies stage by stage. The
long run ``make sim-long`` checks full scale at ``AVG_LOG2 = 8``.

Own checks
==========

================================= ==========================================================
target                            what it checks
================================= ==========================================================
``make model-test``               the model against hand-worked cases (86 tests)
``make checks-test``              the own report scripts, each with a failing case
``make scan-flush-band``, ``-top`` every chain traced and flushed at gate level in shift
``make xprop-top``                no control output unknown after a 40 ns reset from X
``make equiv-band``, ``-top``     the placed partition and the synthesized top against RTL
``make flat-timing``, ``-clock``  both levels flat, at SS and FF, func and shift
``make ir-sum``                   the two levels' drops added at the partitions' pins
``make ci-targets``               the placed partition against floorplan and scan targets
================================= ==========================================================

Mutant survivors
================

The band bench catches every drawn mutant (30 of 30, 20 of 20 in control
logic) since its ``faults`` run added two single capture writes, one meeting
a sweep read. The top bench catches 27 of 30 and 17 of 20. No port can show
the six survivors under the specification:

* ``u_regs.band_error_q`` reset value stuck at 0: only ``sq_err`` sets the
  bit, and the sequencer never sends ``sq_go`` before all ``sq_done`` are
  high, so no port sequence produces ``sq_err``.
* ``partner_stream.read_request`` stuck at 1: a write still wins the port,
  and the extra reads fetch a word that is already held or replaced before
  use.
* ``u_mgmt_if.u_ready_sync`` stuck at 1: the core always leaves reset before
  the management side does, so only the acknowledge of a request held through
  the release comes about two ``clk_mgmt`` cycles earlier, which the interface
  does not bound.
* bit 16 of ``result_seq_q + 1`` stuck at 0: it needs 65,536 publishes.
* a lane's ``valid4_q`` not reset: it would show only with a partition reset
  of one cycle, and the minimum reset is about 46 core cycles.
* ``ds_a_q`` loaded one cycle early: the result differs only when a window
  starts in the cycle after the readout starts, and that start drops the
  snapshot from the window anyway.

Known weaknesses
================

* Scan capture is not simulated.
* The RTL's assertions arm at the first reset each module sees; before it
  they are off, since every register holds an arbitrary value.
* The reset check starts from X with idle inputs only; resets in mid-traffic
  and in every phase of the register handshake are covered by the bench's
  ``reset`` run at RTL.
