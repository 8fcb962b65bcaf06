=====================================
Core period at 0.800 ns everywhere
=====================================

The locked limits give ``clk_core`` 0.800 ns in func at both levels and the
top's ``max_delay_ns`` 0.800 (speed grade 1.25 GHz). Every figure that is one
core period, or a share of it, now comes from ``design.json`` or from one
variable. Runs of 2026-12-25 (UTC); the constraints and configurations are
those of commit b933fa8.

What changed
============

* ``design.json`` and ``designs/lpm_band.json``: ``clk_core`` ``period_ns``
  and ``target_ns`` 0.8.
* The four SDCs: each sets ``core_period`` (800.0 ps) once, at its top. The
  func clock, the partition's port shares, the top's scan shares and the six
  ``set_max_delay`` bounds (853 before) are written from it. The shift SDCs
  name their 10 ns period ``shift_period``; the top's shift SDC sets
  ``core_period`` for its crossing bounds, since ``max_delay_ns`` binds every
  mode. The four hand-off copies were rewritten by the copy rule (``make
  build/handoff/NAME.sdc``, then copied into ``handoff/``).
* ``tests/checks/test_core_period.py`` holds every SDC of both sign-off
  configurations, its hand-off copy and the partition's budgets to the
  design's period (Constraints and budgets, section One core period).
* The partition's func budgets in ``signoff/lpm_band.toml`` and
  ``signoff/lpm_band_eco.toml``: 0.320, 0.400, 0.520 and 0.480 ns (40, 50,
  65 and 60% of the period), each share in a comment.
* ``mk/sim.mk``: ``SIM_PERIOD_NS`` read from ``design.json`` at parse time;
  make stops when it finds none.
* ``tests/xprop/xprop_top_tb.sv`` takes the period from ``+period_ns``, which
  ``mk/verify.mk`` writes into its file lists (``XPROP_PLUSARGS``), and fails
  without it. ``scripts/power/sram_duty_sim.py`` reads the period from
  ``design.json`` (``--design`` names another).
* The interface's and the integration note's clock line: 1.25 GHz (0.800 ns).

Runs
====

The sign-off runs used 4 cores (``-j 4``), each with its own ``--out``
folder. The checks of the constraints read release 1.4's layouts
(band-route-6, top-route-9).

* period-pct-trial: ``signoff run ... --only sdc`` on a trial copy of
  ``signoff/lpm_band.toml`` whose entries gave ``input_pct`` and
  ``output_pct`` beside ``input_ns = [-0.035, 0.0]``, 234 s. sdc ERROR on
  ``input_delay`` and ``output_delay`` in both modes: ``timing.port.input_pct
  takes two numbers, [min, max], in place of input_ns``. The budgets stay in
  ns.
* period-sdc-top: ``signoff run signoff/lpm_top.toml --only
  sdc,exceptions,constrained``, 439 s. PASS sdc (23 of 23 items), PASS
  exceptions (3 of 3), PASS constrained (19 of 19); ``max_delays_ns=0.8``,
  ``target/clk_core`` 0.8 ns.
* period-sdc-band: ``signoff run signoff/lpm_band.toml --only sdc``, 257 s.
  PASS sdc (20 of 20), ``target/clk_core`` 0.8 ns.
* period-fn-band: ``signoff run signoff/lpm_band.toml --only
  lock,design,bench``, 33 s. PASS design (14 of 14), PASS bench (5 of 5),
  ``rounds`` and ``faults`` at 0.8 ns; lock N/A (no lock to compare with).
* period-fn-top: ``signoff run signoff/lpm_top.toml --only
  lock,design,bench``, 82 s. PASS design (14 of 14), PASS bench (15 of 15),
  11 runs at 0.8 ns, ``bench_snapshot_cycles`` 35,025; lock N/A.
* period-sim: ``make sim-band sim-top`` (2 and 11 runs, all pass, 237 s with
  the builds), ``make sim-overrun-check`` (OVERRUN CHECK PASS), ``make
  model-test checks-test`` (115 and 120 tests pass), ``make xprop-top``
  (PASS: 29 samples in reset and 3,016 after it, none unknown).

The setup slack of release 1.4's layouts at 0.800 ns was not judged here.

``bench_snapshot_cycles`` is 35,025 at 0.800 ns against 35,024 at
0.853333 ns (the same bench build run with ``+period_ns=0.853333``, and
top-signoff-8). The bench takes it between two completions as it sees them
through the register port on ``clk_mgmt``, so it moves with the phase of the
two clocks. ``LAST_CYCLES``, the core's own count, is 35,022 at both
periods.

Checks seen failing
===================

* ``test_core_period.py`` on the hand-off copies before they were rewritten:
  3 failures, e.g. ``handoff/lpm_top.sdc: core_period is 853.333 ps, the
  design's clk_core period is 800 ps; set_max_delay 853, not $core_period``
  (three times).
* The same with ``design.json`` set back to 0.853333 ns for one run: 7
  failures (the two design files disagree; the two top SDCs and their
  copies have 800.0 ps against 853.333 ps; two of its own cases, whose bad
  copies then agree with the design).
* Its own cases make copies with 853.333 ps, a bound of 853, a clock in
  figures, no ``core_period``, a second setting, a budget of 0.341 ns, an
  SDC share of 70% and a budget without its share; each must fail, and does.
* ``make xprop-top XPROP_PLUSARGS=`` (no period): both benches stop with
  ``BENCH FAIL: no clk_core period (+period_ns)``, and the target fails.
* ``mk/sim.mk`` with a ``design.json`` that has no ``clk_core``: make stops
  with ``no clk_core period_ns in design.json``.

What the search leaves
======================

``git grep -c -I -e '853' -e '1\.171875' -e '1171\.875'`` (this also finds
``0.853``, ``853.333`` and ``1.171875``) after the change:

====================================== ===== ==============================================================
file                                   lines why it stays
====================================== ===== ==============================================================
``README.md``                          3     release 1.4's figures and its grade line; kept apart from this
                                             change
``doc/spec.rst``                       1     the specification's statement of the base grade
``doc/release_notes.rst``              11    releases 1.0 to 1.4, signed off at 0.853333 ns
``doc/release_views_1_0.inc``          2     SHA-256 digits of release 1.0's views
``doc/release_views_1_1.inc``          4     SHA-256 digits and a byte count of release 1.1's views
``doc/design_review.rst``              1     DR-10, a closed finding on a lane at 0.853 ns
``doc/integration.rst``                2     release 1.4's layouts, whose tables it gives, were signed off
                                             at 1.171875 GHz (0.853333 ns)
``signoff/lpm_band.limits.toml``       1     locked; its comment names the base grade
``signoff/lpm_top.limits.toml``        1     locked; its comment names the base grade
``tb/lpm_band_tb.sv``                  3     locked bench: a default and a time-out; runs take +period_ns
``tb/lpm_top_tb.sv``                   2     locked bench: the default; runs take +period_ns
``tb/vectors/top_random_frames.hex``   19    hex digits of the vectors
``eco/status_overrun/rtl.patch``       2     record of release 1.3's change (context lines of the bench)
``handoff/*.lib`` (7 files)            113   Liberty numbers (table values, capacitances) of release 1.4's
                                             views, rebuilt after layout
``runs/flat_correlation.rst``          3     record of earlier runs; one hit is a net name
``runs/power_1.rst``                   6     record of earlier runs at 0.853333 ns
``runs/signoff.csv``                   3     recorded figures of release 1.4's sign-off
``runs/signoff/*.txt`` (6 files)       6     excerpts of earlier sign-off runs
``tests/checks/test_core_period.py``   4     the base grade's figures that its bad copies must fail on
``runs/speed_period.rst``              --    this record
====================================== ===== ==============================================================
