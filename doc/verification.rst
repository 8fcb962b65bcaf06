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
``make scan-capture-top``         the top's capture, one clock domain a pulse, at gate level
``make xprop-top``                no control output unknown after a 40 ns reset from X
``make equiv-band``, ``-top``     the placed partition and the synthesized top against RTL
``make flat-timing``, ``-clock``  both levels flat, at SS and FF, func and shift
``make ir-sum``                   the two levels' drops added at the partitions' pins
``make ci-targets``               the legalized partition against floorplan and scan targets
================================= ==========================================================

Scan capture
============

``make scan-capture-top`` simulates capture on the netlist of the top's
latest layout with the partitions' routed netlist inside, with zero delay,
under the rule of the Cessnock-LPM specification (Modes of operation, Scan
capture): each capture pulses one clock domain, the other clock stays low,
and ``scan_en`` is low for that one pulse only.

* The trace of ``make scan-flush-top`` runs again and also writes the bench's
  tables: for each of the 35,212 chained flops its chain, its position, its
  clock domain, the inversion from its D pin to the scan output (the SDFH
  flop has QN only) and the nearest clock gate on its clock path. Domains come
  from each clock pin traced back through buffers and clock gates to
  ``clk_core`` or ``clk_mgmt``. Chains 0 to 7 hold 35,141 ``clk_core``
  flops, chain 8 the 71 ``clk_mgmt`` flops, and the eight lockup latches are
  on ``clk_core``.
* Each pattern shifts a random load into the nine chains (``scan_en`` high,
  both clocks at 10 ns), pulses one clock once with ``scan_en`` low, then
  unloads while the next load goes in. Four patterns: ``clk_core``,
  ``clk_mgmt``, ``clk_core``, ``clk_mgmt``. The functional inputs take random
  values for each pattern; ``rst_n`` is held high.
* Check (a): every flop of the domain that was not pulsed unloads the bit it
  was loaded with. Check (b): every flop of the pulsed domain unloads the
  value of its D pin, sampled through a hierarchical reference 1 ns before
  the capture edge; a flop behind a clock gate whose enable (ENA or SE) was
  low at that time keeps its loaded bit. Check (c): no unloaded bit is X or
  Z. D is sampled on all 35,212 flops, the partitions' included; none is
  left out.
* The memories are on no chain. After the first load the bench gives their
  words and read registers random known values through hierarchical
  references, so that no X reaches a flop from them.
* A pattern that unloads fewer than all flops, captures none, changes none
  or leaves no flop unpulsed fails as too weak.

Result, run of ``make scan-capture-top`` on the routed top of commit
017530b (simulator seed 1): BENCH PASS, no error in any check.

======== ========== ============== =============== ================= ===========
pattern  pulsed     (a) not pulsed (b) captured    (b) held by gate  changed
======== ========== ============== =============== ================= ===========
0        clk_core   71             17,986          17,155            8,768
1        clk_mgmt   35,141         71              0                 3
2        clk_core   71             17,384          17,757            8,363
3        clk_mgmt   35,141         71              0                 4
======== ========== ============== =============== ================= ===========

"Changed" counts the captured flops whose new value differs from their load.
The run takes about 10 s: netlist 0.3 s, trace 2.4 s, simulation 6.8 s,
against the limit of 120 s a step.

Runs that must fail, each seen to fail (BENCH FAIL, the target exits 2) on
the routed top of commit 4aa9c85. Each adds plusargs to the passing run,
with the same inputs, through
``make scan-capture-top SCAN_CAPTURE_PLUSARGS=...``:

* ``+capture_both``: every capture pulses both clocks, ``clk_core`` 0.6 ns
  after ``clk_mgmt``, as a tester's skewed clocks would, and the bench
  expects both domains captured from D as sampled before the first edge.
  Pattern 0 fails check (b) on ``u_regs.u_req_sync.meta_q``, the
  ``clk_core`` synchronizer of the register request, whose D changed between
  the two edges: it captured the ``clk_mgmt`` flag launched 0.6 ns earlier
  (1 error; the other three patterns moved no ``clk_core`` D).
* ``+flip_expected=35000``: the expected bit of one flop of partition 7
  (table row 35000) is inverted. Each of the four patterns fails once, in (b)
  for the two ``clk_core`` captures and in (a) for the two ``clk_mgmt``
  captures (4 errors).
* ``+unknown_inputs``: the functional inputs are X instead of random. Each
  ``clk_core`` capture unloads 256 X bits from the pin register of
  ``ig_data`` (check (c), 512 errors).

Two broken tables fail as well: a chain file with the first two flops of
chain 8 exchanged (``SCAN_TOP_ORDER`` set to the changed copy) fails the
trace at stage 0 of chain 8, so no tables are written and the bench does not
compile; and the run's table with the positions of rows 0 and 2 exchanged,
simulated again from the run's file list, fails pattern 2 with 2 errors in
check (b).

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

* Scan capture is simulated with zero delay and four random patterns, two a
  domain. It checks the capture of each flop against its own D, not the
  circuit's timing. In each ``clk_core`` capture about half of the
  ``clk_core`` flops sit behind a clock gate whose enable is low, so they
  show only that they keep their bit. The ``clk_mgmt`` captures change 3 and
  4 of the 71 flops. The outputs at the pins are not compared.
* The RTL's assertions arm at the first reset each module sees; before it
  they are off, since every register holds an arbitrary value.
* The reset check starts from X with idle inputs only; resets in mid-traffic
  and in every phase of the register handshake are covered by the bench's
  ``reset`` run at RTL.
