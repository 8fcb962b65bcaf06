=============
Design review
=============

The plan was reviewed against the requirements before the RTL was written, in
two rounds. Each row is a failing case that the review worked through, its
severity, the fix now in the specification, and the test or run that shows the
fix holds. The state column says whether that test or run has been done and
passed. "closed" means it ran and passed; the evidence is listed below the
tables.

First round
===========

===== ========================================== ======== ============================================ ================================= ===========
case  failing case                               severity fix                                          test or run                       state
===== ========================================== ======== ============================================ ================================= ===========
DR-1  Single shot at AVG_LOG2 = 0 never          high     Each round's readout starts at the barrier   top bench, run ``single``         closed
      publishes: round 7 was read out in the              that ends it, round 7 included; a snapshot
      next snapshot's round 0, which never                completes when its round 7 readout ends.
      starts.
DR-2  DISP_STEP written during a snapshot mixed  medium   Configuration is copied at window start and  top bench, run ``average``        closed
      two phase maps in one average.                      used until the publish.
DR-3  One lane needs 68,144 cycles a snapshot    high     N_LANES = 2; the planned size follows the    first synthesis cell count and    closed
      against 38,000.                                     first synthesis, nothing padded or cut.      ``FIGURE snapshot_cycles``
DR-4  Overlapping the transfer of snapshot N+1   medium   No overlap across a snapshot boundary. The   not built: no overlap is used     closed
      with round 7 of N sent the wrong half.              design uses no overlap at all.                (spec, Schedule)
DR-5  ig_ready was high with no free half, so    high     ig_ready is high only for a requested frame  top bench, run ``frames``         closed
      an extra frame overwrote a waiting one.             into a free half, or while draining.
DR-6  A frame without ig_sof, a short frame or   high     FRAME_TIMEOUT, drop counting, sticky error,  top bench, run ``frames``         closed
      no frame hung the sequencer.                        re-request; stop abandons an owed frame.
DR-7  Unrequested beats landed in a waiting      high     One frame for each snap_req, bound at its    top bench, run ``frames``         closed
      half.                                               ig_sof; other beats are not written.
DR-8  A 56-bit grid accumulator wrapped at       high     64-bit accumulators; AVG_LOG2 at most 8;     top bench ``full`` (AVG 0),       closed
      AVG_LOG2 = 5 at full scale.                         saturating publish.                          long run at AVG_LOG2 = 8
DR-9  Scan capture of both clocks in one         medium   Capture pulses one clock domain at a time.   scan capture simulation           closed
      pattern raced across the crossings.
DR-10 A four-stage lane misses 0.853 ns.         high     At least five stages, multipliers split      placed timing of lpm_band at SS   closed
                                                          between compression and final adder.
DR-11 The IR budget was given to each level      high     1.5% top plus 0.5% partition, bumps about    sign-off ir at both levels and    closed
      though the drops add.                               40 um apart, full M8/M9 mesh.                the summed report
DR-12 The skew budget was spent twice.           medium   SRAM clock pins balanced with the flops;     flat clock report                 closed
                                                          40 ps partition, 20 ps between partition
                                                          pins, 20 ps top to partition flops.
===== ========================================== ======== ============================================ ================================= ===========

Second round
============

===== ========================================== ======== ============================================ ================================= ===========
case  failing case                               severity fix                                          test or run                       state
===== ========================================== ======== ============================================ ================================= ===========
R-1   Offsets k = 0 and the self round s = 0     high     Offsets are k = 1 .. 16 at entry k-1, and    model test ``test_pedestal``,     closed
      give real, positive products that add the           round 0 is not mapped.                       top bench against the model
      same pedestal to every grid point, over
      100 times the distance signal for random
      bins of equal magnitude.
R-2   After a dropped frame its remaining beats  high     DISCARD state: beats without ig_sof are      top bench, run ``frames``         closed
      were taken as new frames, each an error             taken and dropped with no error or request;
      and a new request.                                  the next ig_sof starts the owed frame.
R-3   Single mode with AVG_LOG2 = 3 never        medium   CTRL.single runs one whole window:           top bench, run ``single``         closed
      cleared busy, or cleared it without a               2^AVG_LOG2 frames, one publish, then busy
      result.                                             falls.
R-4   CTRL.clear in mid-snapshot published the   medium   Clear discards every snapshot whose round 1  top bench, run ``clear``          closed
      later rounds of that snapshot as a valid            readout has begun and copies the new
      result.                                             configuration.
R-5   Stopping and restarting left the DSP       high     Stop drains the owed or arriving frame and   top bench, run ``stop``           closed
      owing a frame, so every later request got           frees a captured half that has not started;
      the previous request's frame.                       busy stays high until then.
===== ========================================== ======== ============================================ ================================= ===========

Power recovery
==============

A reading of the power-recovery plan (Cessnock-LPM architecture, section 12)
against the requirements and the design as built.

===== ========================================== ======== ============================================ ================================= ===========
case  failing case                               severity fix                                          test or run                       state
===== ========================================== ======== ============================================ ================================= ===========
PR-1  A bare ICGx1 drives a 25 fF SRAM clock     high     Each SRAM gate is an ICGx1 with a clock      sign-off electrical and clocks    closed
      pin with 360 to 400 ps of slew at SS                buffer at the pin; the buffer's cell and     (band-signoff-7), ``make
      (limit 320 ps), and a gate at the leaf              the gate's tap level are chosen so that the  flat-clock``
      puts the pin near 670 ps of insertion.              pin is clocked with the flops' mean at SS.
PR-2  The SRAM clock step stops on a gated SRAM  high     The step takes each gate's clock input off   partition clock tree stage        closed
      clock (FLW 173), and hanging the pin on an          the clock before the tree, then hangs it     (FLW 177), ``make
      ungated leaf would bypass the gate.                 one to three levels above the nearest leaf   sram-gate-slack``, ``make
                                                          driver, through a feed buffer where that     flat-clock``
                                                          spares the tap net's other loads.
PR-3  The recovered power rests on the kit's     medium   Every power figure is marked an estimate;    run record ``power_1.rst``        closed
      typical-only SRAM views, which book the             before and after are compared on
      clock pins' energy with the 10 mW                   ``macro_power_mw`` less the 10.0 mW as well
      allowance as ``macro_power_mw``.                    as on ``power_mw``.
===== ========================================== ======== ============================================ ================================= ===========

Speed grade
===========

A reading of the speed-grade plan (Cessnock-LPM architecture, section 13)
against the requirements, the locked limits and bench, and release 1.4 as
built.

===== ========================================== ======== ============================================ ================================= ===========
case  failing case                               severity fix                                          test or run                       state
===== ========================================== ======== ============================================ ================================= ===========
SG-1  A frame machine behind E0 sees beat 255    high     The one-bit decisions keep ``ig_valid`` and  ``make lockstep`` (ingress),      closed
      a cycle late, keeps ``ig_ready`` high one           ``ig_sof`` as late selects between next      top bench runs ``frames`` and
      cycle too long, takes an unrequested beat           states from registers; only the beat index   ``reset``, top-signoff-9
      and moves ``snap_req``.                             and the idle counter run behind E0, their
                                                          compares a cycle ahead.
SG-2  The first power estimate at 1.25 GHz       high     The speed work is budgeted at 3 mW a         band-signoff-8, top-signoff-9,    closed
      overran both goals (28.6 against 28.0 mW            partition and 4 mW of the top's own cells    ``power_1.rst``
      a partition, about 235 against 232 mW).             and checked on the workload's activity.
SG-3  A register added on a path that repeats    high     Those paths keep their register count; the   ``make sim-overrun-check``, top   closed
      each round moves the publish 8 cycles a             changed units are compared with release      bench run ``overrun``, ``make
      snapshot, out of the bench's overrun walk.          1.4's cycle by cycle.                        lockstep``
SG-4  The top's SDCs bound the crossings with    high     Each SDC sets ``core_period`` once; every    sign-off sdc in both modes,       closed
      853 ps, which the locked 0.800 ns fails,            one-period figure uses it; benches and       ``tests/checks/
      and checks fix 0.853333 ns.                         scripts take the period from design.json.    test_core_period.py``
===== ========================================== ======== ============================================ ================================= ===========

Evidence
========

* DR-1, R-3: top bench run ``single`` (single windows at ``AVG_LOG2`` 0 and 1:
  exactly ``2^AVG_LOG2`` requests, one publish equal to the model, busy falls).
* DR-2: run ``average`` (``DISP_STEP`` changed inside a window of two
  snapshots; both windows equal to the model).
* DR-3: first synthesis of ``lpm_band`` at ``N_LANES = 2``: 16,681 cells, 33%
  under the planned 25,000, because the lanes' carry-save trees map onto
  full-adder cells (run band-place-1); the planned size is corrected, nothing
  was padded. ``FIGURE snapshot_cycles 35024`` from run ``workload``.
* DR-5, DR-6, DR-7, R-2: run ``frames`` (unrequested frame not taken, missing
  and early ``ig_sof``, missing frame, stall past ``FRAME_TIMEOUT``; the
  remainder of a bad frame costs one error and one request).
* DR-8: run ``full`` (``AVG_LOG2`` 0, shifts 20 and 0 with saturation) and
  the long run ``full_long`` (``make sim-long``: 256 full-scale snapshots at
  ``AVG_LOG2 = 8``, shifts 28 and 0; 359 s), both against the model.
* DR-10: placed timing of ``lpm_band`` +13.1 ps at SS (run band-place-1) with
  a seven-stage lane; sign-off setup +33.8 ps with 4.6% SLVT cells
  (run band-signoff-2).
* R-1: model test ``test_pedestal`` (the grid of equal-magnitude random bins
  has no pedestal; k = 0 or s = 0 would add one 38 to 83 times its rms), and
  every bench publish compared with the model.
* R-4: run ``clear``. R-5: run ``stop``.
* DR-9: ``make scan-capture-top`` on the routed top (tree of commit 017530b):
  four patterns, each pulsing ``clk_core`` or ``clk_mgmt`` alone, every flop
  of the other domain keeps its load and every flop of the pulsed domain
  captures its D; with both clocks in one capture (``+capture_both``) the
  request synchronizer's first stage captures the ``clk_mgmt`` flag and the
  run fails. The rule stands in the specification (Modes of operation, Scan
  capture).
* DR-11: sign-off ``ir`` of the partition 0.40% VDD and 0.48% VSS (run
  band-signoff-2), of the top 0.39% VDD and 0.42% VSS with 72 bumps a rail
  40 um apart on a full M8/M9 mesh (run top-signoff-1); ``make ir-sum``
  adds the top's drop at each partition to the partition's worst: 0.65% VDD
  and 0.75% VSS against 2%, the top's share 0.25% and 0.27% against 1.5%.
  The top's analysis draws each partition's current along its M6 stripes,
  which the abstract describes as segments (run top-route-2).
* DR-12: ``make flat-clock`` on the routed levels, nominal SS: skew inside a
  partition 12.1 ps (budget 40), partition pins spread 5.3 ps (20), top
  flops -16.1 to +17.5 ps from the partitions' mean flop arrival (20);
  whole domain 33.7 ps against 100, insertion 509.9 ps against 595. At FF:
  12.4, 7.9 and 14.6 ps, whole domain 24.0 ps, insertion 300.2 ps. The SRAM
  clock pins lie inside the partitions' flop range at FF (287.0 to 298.4 ps
  against 280.4 to 299.9) and end 0.2 ps after it at SS (487.4 to 503.6
  against 483.0 to 503.4).
* PR-1: sign-off of ``lpm_band`` (run band-signoff-7): electrical 13 of 13,
  worst slew 264.9 ps at SS against 320 ps, clocks 10 of 10 with the clock
  pins' slew at most 26.8 ps at TT against 60 ps. ``make flat-clock`` on the
  layouts of release 1.4 (band-route-6 in top-route-9): the SRAM pins at
  474.3 to 492.3 ps at nominal SS, inside the flops' 467.6 to 494.6 ps, and
  at 274.9 to 287.9 ps at FF, inside the flops' 273.9 to 294.2 ps;
  insertion 494.6 ps against 595, skew inside a partition 17.5 ps (SS) and
  13.8 ps (FF) against 40.
* PR-2: the partition's clock tree stage hangs all six gates (FLW 177: pins
  at -0.5 to +6.9 ps from the flops' mean at SS). The first version of the step
  tapped the net one level above the leaf directly and left the pins up to
  34 ps late and eight flops 20 ps late behind four bank gates on one net
  (run record ``band_route_6.rst``). ``make sram-gate-slack``: worst
  clock-gating setup +340.0 ps at SS and hold +86.4 ps at FF, at the
  gates' enables.
* PR-3: ``power_1.rst`` gives the groups before (band-release-1.3,
  top-release-1.3) and after (band-signoff-7, top-signoff-7).
* SG-1: ``make lockstep`` runs release 1.4's ingress and the present one on
  the same random stimulus (seeds 1 to 3, 200,000 cycles each, outputs
  equal in every cycle outside the two edges at which ``ig_ready`` and
  ``snap_req`` drop ahead of the unit's reset; ``make lockstep-late`` and
  ``make lockstep-fault`` fail as they must). The top bench passes all eleven runs at 0.800 ns,
  ``frames`` and ``reset`` among them. In top-signoff-9 ``ig_valid`` and
  ``ig_sof`` keep +43.2 ps of setup at SS into the one-bit registers.
* SG-2: band-signoff-8 reads 25.014 mW (plan 24.578 mW before speed work,
  goal 28.0) and top-signoff-9 206.863 mW (goal 232), the top's own cells
  6.753 mW (``runs/power_1.rst``, section Release 1.5 at 1.25 GHz).
* SG-3: ``make sim-overrun-check`` and the locked bench's run ``overrun``
  pass on the 1.5 RTL; the bench reads 35,025 cycles a snapshot at 0.800 ns
  (top-signoff-9), and the core's own count is release 1.4's.
* SG-4: sign-off's sdc check passes in both modes at both levels
  (band-signoff-8, top-signoff-9, max_delays_ns 0.8);
  ``tests/checks/test_core_period.py`` holds every SDC, hand-off copy and
  partition budget to design.json's period and fails on copies with the
  base grade's figures (``runs/speed_period.rst``).
