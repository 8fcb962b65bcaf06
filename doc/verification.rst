============
Verification
============

The benches are written from the specification and the interface document,
not from the RTL. The top bench (``tb/lpm_top_tb.sv``) has eleven runs
(``regs``, ``workload``, ``single``, ``average``, ``frames``, ``full``,
``clear``, ``stop``, ``reset``, ``first_access`` and ``overrun``, as
``design.json`` lists them) and the band bench (``tb/lpm_band_tb.sv``) two (``rounds`` and
``faults``). Each publish is compared with the Python model's per-frame grid
sums. ``make sim-top sim-band`` runs them with the RTL's assertions on, which
check both fixed latencies stage by stage. The long run ``make sim-long``
checks full scale at ``AVG_LOG2 = 8``.

The bench expects, in ``workload``, the overrun of its two unread
publishes (``STATUS.result_overrun``). The run ``overrun`` reads the
ID, the reset value of ``STATUS``, an overrun, a clear well before a
publish, ``CTRL.clear`` and a W1C of bit 4. For the same-cycle rules it
holds each frame until a planned core cycle, so that the publish moves by
exactly one core cycle from trial to trial against one STATUS write. A
write before or in the publish cycle leaves ``result_valid`` 1 and
``result_overrun`` 0, one after it the reverse; the run fails on the
outcome (1, 1) and ends only after it has seen the step between two
neighbouring trials, so one trial wrote in the publish cycle. The trial at
that offset then writes bit 4 in the cycle of an overrun, which must leave
it set. Sign-off runs it on the RTL and on the top's netlists. The bench
came with release 1.3, whose RTL and bench were a patch on release 1.2's
(``eco/status_overrun/rtl.patch``, a record now); ``rtl/`` and ``tb/``
hold them since. Its start offset was measured on release 1.3's RTL, and
``make sim-overrun-check`` checks it on the present RTL (section Start
offset of run overrun).

Own checks
==========

Sign-off runs the benches, coverage and mutants. The checks below are the
project's own. The faults below and the runs that must fail in the section
Scan capture show them failing on bad inputs.

===================================== ===============================================================
target                                what it checks
===================================== ===============================================================
``make model-test``                   the model against hand-worked cases (115 tests)
``make checks-test``                  the own report scripts, each with a failing case (157 tests)
``make reports``                      cell counts against the corrected plan, SLVT share,
                                      utilization, channel widths and hold-buffer area, through the
                                      pending gate
``make scan-flush-band``, ``-top``    every chain traced and flushed at gate level in shift
``make scan-capture-band``, ``-top``  capture at gate level with every clock gate opened, one clock
                                      domain a pulse, each bit compared at ``scan_out``
``make xprop-top``                    no control output unknown after a 40 ns reset from X
``make sim-overrun-check``            the first same-cycle trial of run ``overrun`` writes in the
                                      publish cycle (section Start offset of run overrun)
``make lockstep``                     release 1.4's ingress and readout against the present units
                                      on the same random stimulus, every output in every cycle
                                      (seeds 1 to 3) by the rules of section Lock-step tests;
                                      ``lockstep-late`` fails on a unit one cycle late,
                                      ``lockstep-fault`` on a timeout compare one cycle off
``make lockstep-unmended``            each lock-step bench fails on its unit with the ingress's
                                      early reset or the readout's turned GRID read undone
``make lockstep-mutants``,            mutant 5 killed by the ingress's lock-step bench; mutant 108
``lockstep-survivors``                run and shown to change no output there
``make sim-ports``,                   the port bench's runs ``grid_publish``, ``busy_stop``,
``sim-ports-before``,                 ``reset_assert`` and ``register_reset`` pass on the present
``sim-ports-faults``                  RTL; the first three fail on the RTL of commit 7ef8963 and
                                      ``register_reset`` on a copy whose reset leaves
                                      ``LAST_CYCLES`` (section Port bench)
``make mutants``                      mutant 11 of the top proved to change no output
                                      (``runs/mutant_11.rst``)
``make equiv-band``, ``-top``         the placed partition and the synthesized top against RTL
``make flat-timing``, ``-clock``      both levels flat, at SS and FF, func and shift; the timing
                                      report fails on negative or missing slack through the
                                      pending gate
``make flat-timing-base-grade``       the same layouts in func at 0.853333 ns, judged the same way
``make sram-gate-slack``              setup and hold slack at the enables of the partition's six
                                      SRAM clock gates, func at SS and FF; fails on negative slack or
                                      a missing or unparsed line through the pending gate
``make ir-keep``                      keeps copies of the sign-off runs' voltage files, which the
                                      summed drop reads
``make ir-sum``                       the two levels' drops added at the partitions' pins
``make ci-targets``                   the legalized partition against floorplan and scan targets
``make own-checks``                   the list in ``mk/signoff.mk``: ``reports``, both scan flushes
                                      and captures, ``xprop-top``, ``flat-timing``,
                                      ``flat-timing-base-grade``, ``flat-clock``,
                                      ``sram-gate-slack``, ``ir-keep``, ``ir-sum`` and
                                      ``spare-leakage``; each runs even when an earlier one fails
sign-off's ``[[fault]]`` entries      ``signoff run signoff/NAME.toml --only faults``: each fault
                                      below turns its check from pass to fail
===================================== ===============================================================

Faults of the own checks
------------------------

Each ``[[fault]]`` of ``signoff/lpm_top.toml`` and ``signoff/lpm_band.toml``
damages a copy of a built file (scripts in ``tests/faults/``) or of the RTL.
Sign-off plants it in a copy of the project and runs the named check, which
must pass without the fault and fail with it.

============================== ======= ==================================================== ===================================
fault                          level   damage                                               check that fails
============================== ======= ==================================================== ===================================
``flat_clock_partition_late``  top     ``u_band3``'s flops 120 ps later in the flat clock's ``make flat-clock``, skew over 100 ps
                                       SS arrivals
``channels_partition_moved``   top     ``u_band2`` moved 3 um in the top's DEF              ``make report-channels``
``hold_buffers_tripled``       top     two more copies of each hold buffer in the           ``make report-hold``
                                       partition's DEF
``slvt_buffers``               top     every buffer of the top's DEF taken from SLVT        ``make report-slvt``
``cells_without_full_adders``  top     every full adder of the partition's synthesized      ``make report-cells``
                                       netlist mapped onto three gates
``ir_top_supply_low``          top     the top's VDD 15 mV lower at ``u_band3``'s pins      ``make ir-sum``
``flat_timing_slow_cells``     top     every LVT and SLVT cell of the top's netlist taken   ``make flat-timing`` in func at SS,
                                       from RVT                                             setup slack under 0
``xbar_seven_cycles``          top     RTL patch: one more register stage in the crossbar   bench run ``workload``
                                                                                            (latency assertion)
``utilization_core_grown``     band    the partition's core grown by 36 rows in its DEF     ``make report-utilization``
============================== ======= ==================================================== ===================================

At the top, 7 of 7 faults were caught in top-signoff-4. The partition's one
fault was caught in band-signoff-5. ``flat_timing_slow_cells`` has not run
in a sign-off yet. Its build and command, run on a copy of the project with
the four files it needs from a rebuild of both levels at commit 547f6c2,
gave func setup -343.02 ps at SS (556 failing endpoints) and the gate's line
``flat_setup_slack_ps missed, NOT PENDING`` (exit 2); the same command
without the fault passed at +38.53 ps.

Lock-step tests
---------------

``make lockstep`` runs release 1.4's copy of the ingress and of the readout
beside the present unit on the same constrained-random stimulus (seeds 1 to
3, 200,000 cycles each) and compares every output at every edge from the
first reset on. Two differences of the present units from release 1.4 have
rules of their own.

* Ingress reset. The bench drives the reset as the top does:
  ``assert_rst_n`` falls with the bench's reset source, and both units'
  ``rst_n`` is that signal two edges later, on the fall and on the rise.
  After each edge at which the present unit sees ``assert_rst_n`` low and
  ``rst_n`` high, its ``ig_ready`` and ``snap_req`` must be 0. At the next
  edge the two units step from a different ``ig_ready`` or ``snap_req``. If
  ``ig_ready`` differed, every output of that step may differ for one cycle:
  ``ig_ready``, ``snap_req``, ``e0_valid``, ``bind_event``, ``done_event``,
  ``abort_event``, ``event_half``, ``frame_owed``, ``ingress_idle`` and
  ``frame_error``; if only ``snap_req`` differed, only ``snap_req``. At the
  edge after that step ``rst_n`` is low and both units load their reset
  values, except ``e0_beat`` and ``e0_half``, which load from the state that
  the step left and may differ for that one cycle. ``e0_data`` and
  ``err_count`` are compared at every edge. Counters ``assert_windows``,
  ``assert_windows_one_edge``, ``beats_refused_early`` and
  ``snap_req_suppressed`` count the windows, those of a single such edge,
  the beats that release 1.4's copy takes and the present unit refuses, and
  the ``snap_req`` pulses that the present unit holds back (27, 8, 12 and 8
  at seed 1; 45, 11, 16 and 16 at seed 2; 27, 8, 6 and 14 at seed 3).
* Readout GRID reads. The present unit's result bank moves down one entry
  at each of the 32 writes of a publish pass, and after ``m`` writes a read
  of ``GRID[j]`` returns entry ``j - m`` (mod 32). The bench counts the
  writes of release 1.4's copy in its own pass and gives that copy
  ``grid_index - m``, so both return the old or the new value of the same
  point, and ``grid_rdata`` is compared in every cycle. Counters ``GRID
  reads in a pass`` and ``turned reads differ`` (those reads at which entry
  ``grid_index`` holds another value): 124 and 103, 217 and 120, 434 and
  342 at seeds 1 to 3.

A counter at zero fails the run. ``make lockstep-unmended`` builds each
bench with that difference undone in a copy of the present unit
(``tests/cases/lockstep/ingress_no_early_reset.patch`` and
``readout_bank_unturned.patch``) and runs it at seed 1 with assertions off.
It passes only when each run ends in ``LOCKSTEP FAIL`` at a cycle: the
ingress at cycle 7429 (``ig_ready`` 1 after an edge with ``assert_rst_n``
low and ``rst_n`` high), the readout at cycle 31397 (``grid_rdata[31]``,
released ``ffffffff`` from entry 24, present ``fffff3e3``). It is seen to
fail on a patch that changes no output: ``make lockstep-unmended
LOCKSTEP_UNMENDED=mutant_108_readout``.

Scan capture
============

``make scan-capture-top`` and ``make scan-capture-band`` simulate capture
with zero delay under the rule of the Cessnock-LPM specification (Modes of
operation, Scan capture). Each capture pulses one clock domain, the other
clock stays low, and ``scan_en`` is low for that one pulse only. The top
runs on the netlist of its latest layout with the partitions' routed netlist
inside. The partition runs on its routed netlist alone, with one chain and
one domain, ``clk_core``. Both targets use the same checks
(``tests/scan/scan_capture_checks.svh``) and are on the own-checks list.

Tables and chains
-----------------

The trace of the scan flush runs again at the start of each run and writes
the bench's tables. For each chained flop they give its chain, its position,
its clock domain, the inversion from its D pin to the scan output (the SDFH
flop has QN only) and the nearest clock gate on its clock path. Domains come
from each clock pin traced back through buffers and clock gates to
``clk_core`` or ``clk_mgmt``. Everything comes from the netlist and the
flow's chain file at run time, so a rebuilt layout needs no change.

The trace prints each chain with its ports, its flops and its lockup
latches. The runs quoted here are on the layouts of commit b4cefee, whose
final DEFs carry the SHA-256 that band-signoff-5 and top-signoff-4 list. The
partition's netlist comes from the same final stage.

======= ============== =============== ====== ============= ================= ======== =========
level   ``scan_in``    ``scan_out``    flops  top flops     partition flops   lockup   inverts
                                                                              latches
======= ============== =============== ====== ============= ================= ======== =========
top     ``scan_in[0]`` ``scan_out[0]`` 4,389  819           3,570 ``u_band0`` 1        yes
top     ``scan_in[1]`` ``scan_out[1]`` 4,393  823           3,570 ``u_band1`` 1        yes
top     ``scan_in[2]`` ``scan_out[2]`` 4,393  823           3,570 ``u_band2`` 1        yes
top     ``scan_in[3]`` ``scan_out[3]`` 4,394  824           3,570 ``u_band3`` 1        no
top     ``scan_in[4]`` ``scan_out[4]`` 4,390  820           3,570 ``u_band4`` 1        no
top     ``scan_in[5]`` ``scan_out[5]`` 4,394  824           3,570 ``u_band5`` 1        no
top     ``scan_in[6]`` ``scan_out[6]`` 4,394  824           3,570 ``u_band6`` 1        no
top     ``scan_in[7]`` ``scan_out[7]`` 4,394  824           3,570 ``u_band7`` 1        no
top     ``scan_in[8]`` ``scan_out[8]`` 71     71 clk_mgmt   none              0        yes
band    ``scan_in``    ``scan_out``    3,570  none          3,570             0        no
======= ============== =============== ====== ============= ================= ======== =========

Chains 0 to 7 hold the 35,141 ``clk_core`` flops of the top and chain 8 the
71 ``clk_mgmt`` flops. The lockup latch of chain ``c`` is
``u_band<c>_scan_lockup``, on ``clk_core``. The four flops of the reset
synchronizers are the only sequential cells off the chains.

Loads that open the clock gates
-------------------------------

In a capture ``scan_en`` is low, so a clock gate is open only if its ENA is
high at the edge. ``tests/scan/gate_patterns.py`` traces each gate's ENA and
SE, and those of the gates before it, back through the combinational cells
to chained flops, functional inputs and constants. The cells' functions come
from the kit's Verilog models that the simulation runs. Memory outputs,
latches and flops off the chains count as unknown, so a solved load opens
its gates whatever they hold. PODEM on three-valued logic then finds flop
values and input bits that set the enables high. The gates are packed into
as few loads as a greedy first fit finds, hardest first, and each load then
opens every further gate that its values allow. At the top the same search
also looks for loads that give each ``clk_mgmt`` flop a D other than its
load, since that domain has no clock gate and random loads change few of its
flops. A gate or flop that no load reaches is printed by the trace, and the
bench then fails on it in check (d).

A solved load sets only the flops and input bits that it needs, and every
other bit is random. Each domain captures its solved loads and then two fully
random loads, and the domains take turns. The random loads keep many gates
closed, so they also check that a flop behind a closed gate keeps its bit.

Checks
------

Each load goes in with ``scan_en`` high and both clocks at 10 ns, while the
previous capture unloads. Every bit is checked at the ``scan_out`` ports,
with the chain's inversions, against the trace's table.

* Check (a): every flop of the domain that was not pulsed unloads the bit it
  was loaded with.
* Check (b): every flop of the pulsed domain unloads the value of its D pin,
  sampled through a hierarchical reference 1 ns before the capture edge. A
  flop behind a clock gate whose enable (ENA or SE, and those of the gates
  before it) was low at that time keeps its loaded bit.
* Check (c): no unloaded bit is X or Z.
* Check (d): every clock gate that the trace claims open for a solved load
  is open at its capture, and every flop that it claims to change captures
  a value other than its load. Over the run, every clock gate is open in at
  least one capture of its domain, or the run fails and names the gates.
* Check (e): once a chain's own flops have left, its ``scan_out`` carries
  the new load's bits with the chain's inversion until the longest chain is
  loaded. So every bit that a ``scan_out`` port shows in a shift cycle is
  compared, in the first load too.

D is sampled on every chained flop, the partitions' flops included. The
memories are on no chain. After the first load the bench gives their words
and read registers random known values through hierarchical references, so
that no X reaches a flop from them. At the top ``rst_n`` is held high. At
the partition ``rst_n`` is a functional input, high unless a solved load
sets it. A pattern that unloads fewer than all flops, captures none or
changes none fails as too weak, and so does a pattern of the top that leaves
no flop unpulsed.

Results
-------

On the layouts of release 1.2 (commit 50be546, with spare cells), both runs
gave BENCH PASS with no error in any check. The spare flops (54 at the top,
30 a partition) are allowed off the chains, since their clock and scan pins
are tied low, and are not captured. At the top 33,468 of the 35,141
``clk_core`` flops and all 71 ``clk_mgmt`` flops changed at least once; in
the partition 2,696 of the 3,570 flops did. The tables below are of the
earlier run, on the layouts of commit b4cefee (release 1.1).

Run of ``make scan-capture-top`` in the own checks on the layouts of commit
b4cefee (simulator seed 1, 3 threads): BENCH PASS. The search found 7 solved
loads (4 on ``clk_core``, 3 on ``clk_mgmt``) in a cone of 2,314 nodes with
534 flops and 32 input bits to set, whose only unknown source is one flop of
the reset synchronizers. Each ``clk_core`` load sets 242 flops and opens 207 of the
210 clock gates. It leaves closed three of the four tap gates
``u_bcast.g_tap[0]`` to ``g_tap[3]``, whose enables are decoded from the
same flops, so a load opens one of them. No check found an error in any
pattern.

======= ========== ======== ============== ============ ========= ========== ============
pattern pulsed     load     not pulsed     from D       changed   held       gates open
======= ========== ======== ============== ============ ========= ========== ============
0       clk_core   solved 0 71             34,355       17,014    786        207 of 210
1       clk_mgmt   solved 1 35,141         71           4         0          none there
2       clk_core   solved 3 71             34,355       16,959    786        207 of 210
3       clk_mgmt   solved 2 35,141         71           37        0          none there
4       clk_core   solved 4 71             34,355       16,979    786        207 of 210
5       clk_mgmt   solved 6 35,141         71           37        0          none there
6       clk_core   solved 5 71             34,355       16,939    786        207 of 210
7       clk_mgmt   random   35,141         71           4         0          none there
8       clk_core   random   71             20,036       9,910     15,105     102 of 210
9       clk_mgmt   random   35,141         71           1         0          none there
10      clk_core   random   71             19,994       9,767     15,147     99 of 210
======= ========== ======== ============== ============ ========= ========== ============

"Not pulsed" counts the flops of check (a). In check (b), "from D" counts
the flops captured from their D pin, "changed" those of them whose new value
differs from their load, and "held" the flops behind a closed gate. All 210
gates were open in at least one capture. The run's log does not say which
capture opened which gate. The solved ``clk_mgmt`` loads changed 4, 37 and
37 flops, which include the 4, 35 and 34 that the search claimed. All 71
``clk_mgmt`` flops changed at least once, against 4 and 1 of 71 in the
random captures. 33,408 of the 35,141 ``clk_core`` flops changed at least
once. Check (e)
compared 4,334 bits a load (5 on chain 0, one each on chains 1 and 2, 4 on
chain 4 and 4,323 on chain 8), 52,008 in the 12 loads. The run took 18.0 s:
netlist 0.3 s, trace and search 3.7 s, simulation 14.0 s, against the limit
of 120 s a step.

Run of ``make scan-capture-band`` in the same own checks (simulator seed 1,
3 threads): BENCH PASS, no error in any check. The cone has 186 nodes and no
unknown source. One solved load sets 26 flops, ``bc_valid`` and
``xi_valid``, and opens all 24 clock gates.

======= ======== ============ ========= ========== ============
pattern load     from D       changed   held       gates open
======= ======== ============ ========= ========== ============
0       solved 0 3,570        1,767     0          24 of 24
1       random   1,344        651       2,226      12 of 24
2       random   1,882        933       1,688      9 of 24
======= ======== ============ ========= ========== ============

2,493 of the 3,570 flops changed at least once. Every bit of the one chain
belongs to a flop, so check (e) has no bit to compare here. The run took
1.6 s: trace and search 0.5 s, simulation 1.1 s.

Runs that must fail
-------------------

The runs below were made on a copy of the layouts taken before the last
build of the top for commit 53925f7 (simulator seed 1, 2 threads). The
copy's partition netlist is the signed-off one. Its top is an earlier build
on the same partition, whose cone has 2,304 nodes against 2,311. Both
targets passed on that copy first, with the same chains, 7 and 1 solved
loads and 210 and 24 clock gates. The tables of both levels were equal to
those of the passing runs above, but for the line that names their source.
Each run failed (BENCH FAIL or TRACE FAIL, the target exits 2). Each changes
one input of the passing run through a make variable, most of them through
plusargs with ``make scan-capture-top SCAN_CAPTURE_PLUSARGS=...`` or the
same variable on ``scan-capture-band``. Gate and row numbers are those of the run's tables.

Top:

* ``+capture_both``: every capture pulses both clocks, ``clk_core`` 0.6 ns
  after ``clk_mgmt``, and the bench expects both domains captured from D as
  sampled before the first edge. Pattern 10 fails check (b) on
  ``u_regs.u_req_sync.meta_q``, the ``clk_core`` synchronizer of the register
  request, whose D changed between the two edges (1 error).
* ``+flip_expected=35000``: the expected bit of row 35000
  (``u_band7/g_lane[1].u_lane.p1_im_rows_q[4]``) is inverted. Each of the 11
  patterns fails once, in check (b) for the 6 ``clk_core`` captures and in
  check (a) for the 5 ``clk_mgmt`` captures (11 errors).
* ``+unknown_inputs``: the functional inputs are X instead of random. Each
  ``clk_core`` capture unloads 256 to 259 X bits, most of them from the pin
  register of ``ig_data`` (``u_ingress.e0_data_q``), the rest from the
  ingress state (check (c), 1,548 errors).
* ``SCAN_TOP_ORDER`` set to a copy of the chain file with the first two flops
  of chain 8 (``u_mgmt_if.rdata_q[19]`` and ``u_mgmt_if.rdata_q[18]``)
  exchanged: the trace fails at stage 0 of chain 8, so no tables are written
  and the bench does not compile.
* ``+swap_rows=0:2``: the table's chain positions of rows 0
  (``u_ingress.e0_data_q[15]``) and 2 (``u_ingress.e0_data_q[43]``) are
  exchanged. Patterns 4, 8 and 10 fail check (b) with 2 errors each (6
  errors).
* ``+close_gate=193``: the ENA of ``u_bcast.g_tap[1].u_cg_tap.u_icg``, which
  only solved load 3 opens, is forced low after the sample and before the
  edge. Pattern 2 fails check (b) on 128 flops of that tap register, which
  kept their load (128 errors).
* ``+close_gate=193 +close_gate_at_sample``: the same gate is forced low
  before the sample. Pattern 2 fails check (d), since the trace claims the
  gate open (1 error), and the gate is open in no capture, which fails the
  run as well. With gate 192 (``g_tap[0]``) only check (d) fails, since one
  random load also opens that gate.
* ``+flip_scan_out=8:100``: the expected bit of ``scan_out[8]`` in shift
  cycle 100 is inverted. That bit is bit 29 of the new load, so the first
  load and each of the 11 unloads fail check (e) once (12 errors).
* ``+random_only``: the solved loads are left out, so each domain captures
  two random loads. 68 of the 210 gates are open in no capture, 61 in the
  partitions and 7 at the top (``u_bcast.g_tap[0]`` to ``g_tap[2]``,
  ``u_bcast.u_cg_e1``, ``u_readout.u_cg_p3``, ``u_readout.u_cg_t1`` and
  ``u_readout.u_cg_t2``).

Partition:

* ``SCAN_BAND_ORDER`` set to a copy of the chain file with its first two
  flops (``g_lane[1].u_lane.p1_im_rows_q[26]`` and
  ``g_lane[1].u_lane.p1_im_rows_q[9]``) exchanged: the trace fails at stage
  0, so no tables are written and the bench does not compile.
* ``+swap_rows=0:2``: the table's chain positions of rows 0
  (``g_lane[1].u_lane.p1_im_rows_q[26]``) and 2
  (``g_lane[1].u_lane.p1_im_rows_q[27]``) are exchanged. Pattern 0 fails
  check (b) (2 errors).
* ``+close_gate=16``: the ENA of ``u_cap_wr.u_gate.u_icg`` is forced low
  after the sample in the capture of solved load 0. Pattern 0 fails
  check (b) on 125 flops of ``u_cap_wr`` (125 errors).
* ``+flip_scan_out=0:100``: the expected bit of ``scan_out`` in shift cycle
  100 (``g_lane[1].u_lane.q_re_rows_q[78]``) is inverted. Each of the 3
  patterns fails check (b) once (3 errors).
* ``+unknown_inputs``: the functional inputs are X. The three patterns
  unload 393, 419 and 382 X bits (check (c), 1,194 errors).
* ``+random_only``: the solved load is left out. 4 of the 24 gates are open
  in no capture.

Each run wrote its own folder through ``VERIFY_BUILD``, and the changed
chain files were copies beside them.

What is left out
----------------

* Timing. The runs have zero delay and check each flop against its own D
  as the netlist computes it. They show that the chains, the clock gates and
  the domains capture and hold as the tables predict, not that the logic is
  right: equivalence covers the logic, the timing checks cover the timing.
* Fault coverage. The loads are solved to open the clock gates and to change
  the ``clk_mgmt`` flops, not to detect stuck-at or transition faults. No
  ATPG runs and there is no fault coverage figure.
* The functional outputs at the pins (``ig_ready``, ``snap_req``,
  ``reg_ack`` and ``reg_rdata`` at the top, ``xo_*``, ``sq_*`` and ``ro_*``
  at the partition) are not compared. Only the ``scan_out`` ports are.
* The search takes memory outputs and the reset synchronizers as unknown. A
  gate whose enable needs a known memory word would stay closed and fail
  check (d). None does in these netlists.
* In the run on commit 53925f7 each tap gate of the top was open in one or
  two captures only, because the four enables are decoded from the same
  flops.
* 1,673 ``clk_core`` flops of the top and 874 of the partition never
  changed in any capture on the layouts of release 1.2 (1,733 and 1,077 on
  those of release 1.1). The search looks for a change of each flop in
  ``clk_mgmt`` only.
* One simulator seed. The random bits of every load come from it.

Start offset of run overrun
===========================

The run ``overrun`` walks its W1C of ``result_valid`` one core cycle a
trial from ``OVERRUN_START_OFFSET`` (36,380 core cycles after the trial
frame's first take), a value measured on release 1.3's RTL, until it has
seen the step from a write in time to a late one. On that RTL the first
trial wrote in the publish cycle and the walk took two trials. The bench
passes with any start near the step, so its verdict alone does not show
that the start still hits the publish cycle.

``make sim-overrun-check`` builds the bench once more with
``tests/overrun/overrun_cycle_check.sv`` bound into ``regs``
(``tests/overrun/overrun_cycle_bind.sv``) and runs ``overrun``. The checker
records the core cycle of each W1C of ``result_valid``
(``write_status && acc_wdata_q[1]``) and of each ``publish_done``, and at
the end pairs each W1C with its nearest publish. It prints
``OVERRUN CHECK PASS`` only if the first trial falls in the publish cycle,
the walk ends with the trial one core cycle later and no other, and the
W1C of ``result_overrun`` in the last trial falls in a cycle that sets it;
otherwise ``OVERRUN CHECK FAIL``. The target needs both ``BENCH PASS`` and
``OVERRUN CHECK PASS``. ``OVERRUN_CHECK_SHIFT=N`` builds it on a copy of
the bench, in ``build/sim/``, whose start offset is N core cycles later.
``make ci`` runs the target.

Runs of 2026-12-24 (20:11 to 20:14 UTC) with the files of commit
03bca88, Verilator 5.046, about 65 s each with the build:

========================== ========== =============================== ============
run                        bench      trials' W1C against the publish check
========================== ========== =============================== ============
``make sim-overrun-check`` BENCH PASS in the cycle, +1                PASS, exit 0
``OVERRUN_CHECK_SHIFT=-1`` BENCH PASS -1, in the cycle, +1            FAIL, exit 2
``OVERRUN_CHECK_SHIFT=1``  BENCH PASS +1, in the cycle (twice), +1    FAIL, exit 2
========================== ========== =============================== ============

So on the present RTL the start offset of 36,380 core cycles still puts
the first W1C of ``result_valid`` in the publish cycle (core cycle 73,339
of the run), and the W1C of ``result_overrun`` at that offset falls in
the overrun's cycle. The two shifted copies pass the bench and fail the
check: ``the first trial, at the bench's start offset, is 1 core cycle(s)
before the publish`` and ``... after the publish``.

Port bench
==========

``make sim-ports`` builds ``tests/ports/ports_tb.sv`` against the RTL and
runs its four runs at clk_core's period in ``design.json``, with
clk_mgmt at 5.000 ns and no edge of one clock on an edge of the other. The
bench drives ``lpm_top`` at its ports alone (``scan_en`` low) and judges
only what the ports show, against the rules of the interface document
named below. Probes into the design time the stimulus: they tell which
clk_mgmt edge puts a register read's core-side sample in a chosen core
cycle, and they count where reads landed. No verdict reads them. A run
passes when its last line is ``BENCH PASS`` and no line reports
``BENCH FAIL`` or a simulator error.

* ``grid_publish`` (Cessnock-LPM interface, Control, Averaging windows: a
  read of ``GRID`` during the pass returns the old or the new value of
  each point). ``CTRL.run`` 1, ``AVG_LOG2`` 0, ``DISP_STEP`` 0x5A17,
  ``RESULT_SHIFT`` 12, random frames sent at once on each ``snap_req``.
  After ``RESULT_SEQ`` has counted once, every ``GRID[j]`` is read; then
  one read of a random ``GRID[j]`` is placed inside each of the next six
  publish passes (the 34 core cycles from the last grid update of round
  7's readout to the count of ``RESULT_SEQ``), and every ``GRID[j]`` is
  read again after ``RESULT_SEQ`` has changed. Each placed read must
  equal the old or the new value of its own point. Only one register
  access is open at a time and one takes about 60 core cycles, so a pass
  holds one read. The run prints how many reads fell inside a pass, from
  the readout's own publish flag, and fails if none did. At 0.800 ns all
  six did, in cycles 1, 10, 13, 22, 25 and 3 of their passes.
* ``busy_stop`` (Control, Modes, Stop: a snapshot that has started
  computing finishes with its readout, and ``STATUS.busy`` stays high until
  all of this is done). Four stops, each after a reset: ``AVG_LOG2`` 0,
  ``RESULT_SHIFT`` 20, ``CTRL.run`` 1, two frames captured, ``CTRL.run``
  0 about 10,000 core cycles into the first snapshot. Then ``STATUS``,
  ``SNAP_COUNT`` and ``RESULT_SEQ`` are read in turn until busy has read
  0 for 4,000 core cycles. Once busy reads 0, no later read may show busy
  1, and every later read of ``SNAP_COUNT`` and ``RESULT_SEQ`` must show
  1: they must have counted before busy fell and not change after. The
  first stop measures the barrier B that ends round 7 (37,331 core edges
  after the first edge after the reset's release). The others release the reset at a core edge
  from which a clk_mgmt edge reaches the chosen cycle, and place one
  ``STATUS`` read whose core-side sample falls in cycle B+1, B and B+2.
  The run fails unless the read at B+1 landed there. On the present RTL
  all three read busy 1.
* ``reset_assert`` (Reset: ``ig_ready`` and ``snap_req`` are low from the
  first ``clk_core`` edge after ``rst_n`` falls until the core leaves
  reset, and the fourth core edge after the release is the last that loads
  reset values, so ``ig_ready`` rises after the fifth). Sixteen
  resets of 40 ns, each falling at a random point between two clk_core
  edges, with a beat offered in every cycle: nine with the ingress in
  DISCARD (``ig_ready`` high), three in frames under way and four in the
  cycle before a ``snap_req`` is due. Just after every edge from the first
  after the fall to the fourth after the rise, ``ig_ready`` and
  ``snap_req`` must be low, and no beat may be taken at any of those edges
  after the first or at the fifth after the rise. Just after the fifth
  edge after the rise, ``ig_ready`` must be high: the ingress is in
  DISCARD, and the beats offered in every cycle keep its timeout from
  ending it.
* ``register_reset`` (Registers: the reset column of the register table;
  Control: ``LAST_CYCLES`` reads 0 until the second completion after
  reset; Reset: a request raised during reset is served once both domains
  are out of reset). First every register and ``GRID`` point is read after
  the bench's first reset. Then ``DISP_STEP`` 0x5A17, ``AVG_LOG2`` 1,
  ``RESULT_SHIFT`` 12, ``FRAME_TIMEOUT`` 3000 and ``CTRL.run`` 1 are
  written, and the DSP model sends one frame without ``ig_sof``. Two
  resets of 40 ns follow, the first at a random cycle 100 to 20,000 core
  cycles after ``SNAP_COUNT`` reads 4 and ``RESULT_SEQ`` 2, the second at
  a random beat of a frame after the same counts are reached again. Before
  each reset every register must read other than its reset value (``ID``
  excepted, ``STATUS`` with ``result_valid``, ``frame_error`` and
  ``result_overrun`` set, at least one ``GRID`` point not 0), so that the
  reset values read after it are ones the reset made. A ``LAST_CYCLES``
  read is raised while ``rst_n`` is low, so it is the first access served
  after the reset, and must read 0. Every other register and every
  ``GRID`` point is then read against its reset value. ``STATUS.busy`` is
  left out of that compare, since after a reset the ingress drains in
  DISCARD for ``FRAME_TIMEOUT`` idle cycles and busy is high meanwhile.
  The run is then restarted and reads ``LAST_CYCLES`` and ``SNAP_COUNT``
  in turn: while a ``SNAP_COUNT`` read after it shows 1 or less,
  ``LAST_CYCLES`` must read 0; the first ``LAST_CYCLES`` read after a
  ``SNAP_COUNT`` of 2 must be above 0 and at most the core cycles since
  the release. At 0.800 ns it reads 35,022, as before the reset.

``make sim-ports-before`` builds the same bench against the top's RTL of
commit 7ef8963, before the mend of the faults of the first three runs:
copies of the five changed files of ``rtl/top`` in the build folder, each
patched with its section of ``tests/cases/ports/rtl_before_mend.patch``.
It passes only when each of those three runs ends with ``BENCH FAIL``
after an error of its rule (a line ``ERROR cycle``, not an ``ERROR bench``
of the set-up) and with no simulator error. ``register_reset`` is not run
there, since that RTL resets its registers as the present one does.

``make sim-ports-faults`` builds the bench once for each one-line fault
in ``tests/cases/ports`` other than the mend, with a patched copy of its
file, and passes only when that fault's run fails in the same way. There
is one such fault, ``last_cycles_no_reset.patch``: ``seq.sv`` no longer
clears ``last_cycles_q`` at reset. The top bench does not see it: it
reads ``LAST_CYCLES`` at its reset value only after the first reset, where
the simulator starts every register at zero, and its ``reset`` run reads
the other counters after a reset in mid-traffic but not ``LAST_CYCLES``.
``register_reset`` fails on it at the first access after its first
mid-traffic reset.

Runs of 2026-12-26 (10:03 to 10:07 UTC) from a clean build folder, with
the bench of commit 9a69bcd, Verilator 5.046, seed 1 (4 min 12 s for
``make sim-ports sim-ports-before sim-ports-faults`` with the three
builds, one after another):

==================== ========= ======= ======= ========================================================
run                  RTL       verdict time    first error
==================== ========= ======= ======= ========================================================
``grid_publish``     present   pass    12.1 s
``busy_stop``        present   pass    10.2 s
``reset_assert``     present   pass    0.7 s
``register_reset``   present   pass    17.3 s
``grid_publish``     7ef8963   fail    15.6 s  ``GRID[13]`` read in cycle 10 of publish 3 returned
                                               the old value of ``GRID[22]``; 5 of the 6 placed
                                               reads failed, all but the one in cycle 1, before the
                                               pass's first write
``busy_stop``        7ef8963   fail    10.4 s  busy read 0 at B+1 in stop 1; ``SNAP_COUNT`` and
                                               ``RESULT_SEQ`` then read 0 and busy read 1 again
``reset_assert``     7ef8963   fail    0.6 s   ``ig_ready`` high after edges 1 and 2 after the fall
                                               and beats taken at edges 2 and 3, in each of the 16
                                               resets; ``snap_req`` high after edge 1 in the four
                                               with a request due
``register_reset``   fault     fail    10.9 s  ``LAST_CYCLES`` reads 0x88CE (35,022) in the first
                                               access after reset 1 and after reset 2, and 35,022
                                               again with ``SNAP_COUNT`` at 0
==================== ========= ======= ======= ========================================================

The RTL named fault is the present RTL with ``last_cycles_no_reset.patch``.
Seeds 2 and 3, run by hand on the same builds, gave the same verdicts on
every RTL, each failing run with errors of its own rule. The bench reads the
period from ``+period_ns``; at another period the clk_mgmt phase may put
an edge of one clock on an edge of the other, which the bench reports as
a set-up error and fails.

Mutant survivors
================

The band bench catches every drawn mutant, 30 of 30 and 20 of 20 in control
logic (band-signoff-5), since its ``faults`` run added two single capture
writes, one meeting a sweep read. The top bench caught 27 of 30 and 17 of 20
with its first nine runs (top-signoff-1), and the same six mutants survived
every sign-off run up to then. The run ``first_access`` catches one of them.
With it the top bench catches 28 of 30 (93.3%) and 17 of 20 in control logic
(85%) in top-signoff-4. Coverage at the top is 98.95% of lines (1,037 of
1,048) and 98.12% of branches (418 of 426) in top-signoff-4, and the ten
runs take 26.6 s of simulation there.

In top-signoff-11 the top bench catches 27 of 30 (90%) and 16 of 20 in
control logic (80%, mutant 103 proved equivalent). The survivors are 5,
11, 18, 93, 97, 99 and 108. Sign-off's own proof of mutant 11 did not
finish in that run, and ``make mutants`` proves that it changes no output
(``runs/mutant_11.rst``). Mutants 5 and 108 lie in the ingress and
readout reworked for 0.800 ns; the lock-step tests answer them (section
Survivors in the reworked units). Coverage at the top is 99.03% of lines
(1,121 of 1,132) and 98.25% of branches (450 of 458).

Run ``first_access``
--------------------

It checks the first register access after a reset, as the Cessnock-LPM
interface states it (Reset, Register port). The management side leaves
reset at the second ``clk_mgmt`` edge after the release of ``rst_n``. It
takes no request until the core's ready flag has crossed into ``clk_mgmt``
through a two-flop flag synchronizer, which samples from the third edge on.
A request held through the release is therefore taken at the fifth edge at
the earliest, where a ready port takes a request at the first edge that
sees it. Its ``reg_ack`` must come at least four edges later than the
shortest access of a ready port would.

* The run first times reads of ``ID`` and writes of ``DISP_STEP`` on the
  ready port until one has been raised at each of the 64 phases of the two
  clocks (their edges repeat every 64 ``clk_mgmt`` cycles at the specified
  frequencies). It takes the shortest time from the raise of ``reg_req`` to
  the edge that raises ``reg_ack``.
* It then applies 16 resets of at least 40 ns, with the release moved by
  0.61 ns each time. In each one a read of ``ID`` or a write of
  ``DISP_STEP`` is raised during the reset and held. The check is that
  ``reg_ack`` comes at least four edges after the release more than that
  shortest time, that a read returns ``ID`` and that a write has taken
  effect.

In a run of the bench as ``make sim-top`` builds it (Verilator, 2 threads)
on the tree of commit fddf0ec, every access of the ready port took 4 edges,
so the bound was 8 edges, and every held request was acknowledged 8 edges
after the release. The run took 4,531 core cycles and 0.05 s. It passes on
the synthesized and the final netlist of the top from all four starts of
sign-off's ``gatesim`` check in top-signoff-4.

It kills survivor 23, ``u_mgmt_if.u_ready_sync.sync_q`` stuck at 1, which
top-signoff-4 reports as caught by ``test=first_access``. The check was seen
to fail on a copy of the RTL in a build folder, in which the output of
``u_mgmt_if.u_ready_sync`` was tied to 1. There each of the 16 held
requests was acknowledged 6 edges after the release, so the run ended with
16 errors and BENCH FAIL, while the ``reset`` run still passed on that copy.

Survivors in the reworked units
-------------------------------

Each mutant is a patch on a copy of the unit's RTL file
(``tests/cases/lockstep``), run on the unit's lock-step bench against
release 1.4's copy.

* 5, ``rtl/top/ingress.sv:181``: ``capture_en`` stuck at 1 as the
  condition of ``end else if (!capture_en)``, in the logic of
  ``step_start`` (the next values for a beat with ``ig_sof``). In WAIT with
  ``ig_ready`` low, ``capture_en`` low and an ``ig_sof`` beat offered,
  release 1.4 goes to DISCARD with the frame owed; the mutant stays in
  WAIT. The two differ once ``capture_en`` is high again and a beat without
  ``ig_sof`` is taken: WAIT drops it as a missing start (``frame_error``,
  a new ``snap_req``), DISCARD drops it silently. The lock-step bench now
  drops ``capture_en`` for the one cycle of an ``ig_sof`` offer in such a
  wait, ends the blackout there, and offers a beat without ``ig_sof`` next
  (counters ``sof_waits_capture_off`` and ``owed_beats_after_it``: 6, 8
  and 11 at seeds 1 to 3). It kills the mutant: ``make lockstep-mutants``
  (assertions off) ends with ``LOCKSTEP FAIL cycle 10071 signal snap_req:
  release 1.4 0, present 1 (seed 1)``. With assertions on, no assertion of
  the unit fails; the run ends on the same line.
* 108, ``rtl/top/readout.sv:517``: the case match of cycle 4 stuck at 1 for
  ``ds_b_q[15:8]``, which is then written in every cycle of slot 0, not in
  cycle 4 alone. ``ds_a_q``, ``setup_carry_q`` and ``round_q`` are fixed from
  cycle 4 on, so the byte changes only if ``disp_copy_q[12:5]`` does, by a
  window start in cycles 4 to 62 of slot 0. That window start clears
  ``member_q``. Only the next readout of round 1 sets it again, and it starts
  only while ``ro_idle`` (assertion ``a_start_idle``), after every term of
  this readout has left the pipeline. The terms formed with the changed step
  thus never reach the ring (``ring_add`` needs ``member_q``), and with
  ``scan_en`` low, which keeps the clock gates to their enables, no output
  changes. No allowed input shows it, so no test kills it. The lock-step
  bench now starts windows up to 66 cycles into a readout (counter ``setup
  window starts``: 4 at each of seeds 1 to 3). ``make lockstep-survivors``
  runs the copy and passes: no output differs at seeds 1 to 3. In one run
  outside the make targets, the copy's ``step_b_q`` differed from release
  1.4's in slot 2 in 4, 6 and 4 readouts at seeds 1 to 3, none of them in a
  window. The RTL as is differed in 0, 2 and 0 readouts, after window starts
  in cycles 1 to 3 of slot 0, where it forms the steps later than release
  1.4 did; the same argument covers them.

The two targets are seen to fail on bad inputs: ``make lockstep-mutants
LOCKSTEP_KILLED=108_readout`` (the comparison does not catch it) and ``make
lockstep-survivors LOCKSTEP_SURVIVING=5_ingress`` (the comparison fails at
seeds 1 to 3).

Survivors that stay
-------------------

No stimulus that the specification allows reaches 18, 93, 97 and 99 within
a bench run, nor 11, release 1.4's survivor (run record mutant-11 proves
that it changes no output). A bench may not reach inside ``dut``, by the
bench rules of sign-off's function checks, so no bench forces a
partition's port or deposits a register. Such a reference would also fail
to build on the flattened netlists that the gatesim and mutants checks
simulate.

* 11, the value after ``if (!rst_n)`` in the logic of
  ``u_regs.band_error_q`` stuck at 0. It shows only once the bit is set,
  and only ``sq_err`` sets ``STATUS.band_error``. A partition pulses
  ``sq_err`` only for an ``sq_go`` that arrives while its round runs. The
  sequencer sends ``sq_go`` only after all eight ``sq_done`` are high, and
  a reset clears the command pipeline and sets every ``sq_done`` on one
  edge. No port sequence therefore produces ``sq_err``.
* 18, ``u_band3.u_partner_stream.read_request`` stuck at 1. In a sweep
  the extra reads come at odd bins and while the front end holds, and fetch
  the word that the tap line is already taking. Outside the sweeps they
  fetch words that are replaced before the first sweep read, and a partner
  write, which comes only in the transfer, still wins the port.
* 93, ``rtl/top/readout.sv:872``: bit 16 of ``result_seq_q + 32'd1`` stuck
  at 0. It needs 65,536 publishes, each of at least one snapshot of 35,024
  cycles (bench run ``workload``), that is about 2.3 billion core cycles.
  The RTL bench simulated about 45 us a second at 0.853333 ns (run
  ``workload`` in the build of ``make sim-top``, release 1.4), so that run
  would take about 12 hours.
* 97, ``valid4_q`` of a lane not reset. In reset it loads ``valid3_q``,
  which is reset, so it is clear after two reset cycles. The partition's
  reset comes from the pin through the reset pipeline and lasts at least
  46 core cycles (40 ns). The top's ports give no reset of one cycle.
* 99, ``rtl/top/readout.sv:580``: ``mac_cycle`` stuck at 1 as the
  condition of ``if (mac_cycle)``, in the logic of ``phi_low_q``, which then
  loads ``lead_low_q[7:6]`` in every cycle. Only the table addresses of P1
  read it. The registers of P1 to P3 (addresses, table, Booth digits) load
  in every cycle, beside the tags ``p0_valid_q`` to ``p3_valid_q``; the
  first register that keeps a term, ``m1_rows_q``, loads only when
  ``p3_valid_q`` is set (its clock gate). A term with its tag set comes
  from a MAC cycle, in which both copies load ``phi_low_q`` from the same
  ``lead_low_q``. The extra loads change only terms whose tag is clear, and
  with ``scan_en`` low no output changes. (Release 1.4's mutant 99,
  ``ds_a_q`` loaded a cycle early, is gone with that logic.)

Known weaknesses
================

* Scan capture is simulated with zero delay and one seed. It checks the
  capture of each flop against its own D, not the circuit's timing, and
  compares only the ``scan_out`` ports, not the functional outputs. Every
  clock gate is opened in some capture, but the loads are not ATPG patterns
  and there is no fault coverage figure. 1,673 ``clk_core`` flops of the top
  and 874 of the partition never change in any capture (release 1.2).
* The scan capture runs that must fail ran on the signed-off partition but
  on an earlier build of the top, not on the top of commit 53925f7 or of
  commit b4cefee (section Scan capture).
* The top's mutant survivors at 0.800 ns are 5, 11, 18, 93, 97, 99 and
  108 (top-signoff-11). Only 5 has a killing test, the lock-step test of
  the ingress, outside the locked bench. 11 is proved to change no output
  (``make mutants``). No allowed stimulus reaches 18, 93, 97 and 99 in a
  bench run, and 108 changes no output under the readout's input rules.
* The RTL's assertions arm at the first reset each module sees; before it
  they are off, since every register holds an arbitrary value.
* The reset check starts from X with idle inputs only; resets in mid-traffic
  and in every phase of the register handshake are covered by the bench's
  ``reset`` run at RTL.
