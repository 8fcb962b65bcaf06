=========
mutant-11
=========

Mutant 11 of the top's sign-off draw survived in release 1.4's run, whose
proof for it did not finish. In release 1.3's run it was replaced as
proved to change no output (that release's sign-off excerpt counts one
mutant of the draw as proved equivalent). ``make mutant-11`` now proves,
on the RTL of this work tree, that it changes no output of ``lpm_top`` from
reset. It is a test run of the RTL, not a layout; the run table gets no
row.

The mutant
==========

Sign-off's text: "rtl/top/regs.sv:161: the value after 'if (!rst_n) begin'
stuck at 0, in the logic of u_regs.band_error_q". In the netlist that
sign-off mutates, the D input of ``band_error_q`` (after the reset
multiplexer) is forced to 0. The reset branch already writes 0, so the
mutated copy writes 0 in the other branch too (line 169)::

  band_error_q <= (band_error_q && !(write_status && acc_wdata_q[3])) || band_error_set;
  band_error_q <= 1'b0;

What it does, by reading the RTL:

* ``band_error_q`` is bit 3 of STATUS and reaches nothing else: only the
  read multiplexer, ``rdata_q``, ``ack_rdata``, ``mgmt_if`` and
  ``reg_rdata``. The mutant changes an output only if a STATUS read sees
  ``band_error_q`` at 1.
* ``band_error_q`` rises only through ``band_error_set``, the OR of the
  eight ``sq_err`` flags as registered in ``seq``. ``band_ctl`` sets
  ``error_q`` (``sq_err``) only when ``sq_go`` arrives while its
  ``done_q`` is low.
* ``seq`` raises ``sq_go`` in the fifth cycle of a launch, at ``count_q``
  = 4 (``go_q``, then the spine and port stages). A launch starts from idle
  or at a barrier, and both need ``all_done``, the registered ``sq_done``
  of all eight partitions. ``done_q`` falls only when a command
  is accepted, and the launch lasts 259 edges, so no command is in flight
  at the next barrier. Every ``sq_go`` thus meets ``done_q`` high, and
  ``band_error_q`` stays 0 after reset in the RTL as is. The mutant then
  changes no output.

This is an invariant of ``seq`` and ``band_ctl`` together, over a launch
of 259 cycles. Sign-off's proof for it in release 1.4 (``dprove`` on the
whole top, 20 s of CPU, ``proofs/proof11.log.cmd`` of that run) ended with
an empty log.

Method
======

``tests/mutants/mutant_11.toml`` holds the edit, the units kept apart and
two bad inputs; ``tests/mutants/prove_mutant.py`` runs each case:

1. ``tests/mutants/edit_copy.py`` writes the mutated copy of
   ``rtl/top/regs.sv``. It checks that line 169 holds the expected text
   exactly, that the text is on no other line, and that the copy differs
   in that line alone (``tests/checks/test_edit_copy.py`` sees it refuse
   wrong input).
2. Yosys reads two copies of ``lpm_top`` from the files of
   ``design.json``: gold, the RTL as is, and gate, with the mutated copy
   of ``regs.sv``. ``lpm_band`` is read once as its own module and the top
   around it.
3. In both copies the units ``ingress``, ``bcast``, ``xbar``, ``readout``,
   ``mgmt_if``, ``lpm_reset_sync`` and all submodules of ``lpm_band`` but
   ``band_ctl`` are black boxes. Their outputs become inputs shared by
   both copies; their inputs become outputs that are compared. The
   registers of ``regs.sv`` other than ``band_error_q`` are cut the same
   way: shared outputs, compared next values. What stays is ``regs``'
   ``band_error_q`` and request synchronizer, ``seq``, the eight
   ``band_ctl``, the core reset pipeline of ``rst_sync``, and the glue of
   ``lpm_top`` and ``lpm_band``, all on ``clk_core`` (checked: no register
   of another clock or with an asynchronous control stays).
4. A miter compares every output of ``lpm_top`` and every compared pin
   above. Every kept register starts at 0, so the reset pipeline holds
   every kept unit in reset at the first edge; after that the reset pin is
   free. The miter is written as AIGER.
5. ABC merges the registers that stay equal (``&scorr``) and runs ``pdr``
   on the rest, with a 200 s limit. Only "Property proved" passes; a
   counterexample, an undecided end, a time-out or a failed run does not.

Why the cut is sound: a unit kept apart is the same RTL in both copies and
sees equal inputs in every cycle (the proof shows it), so from the same
start it gives equal outputs, which is what the shared inputs assume; its
outputs are otherwise free, which covers all that it can do. The cut
registers are handled alike: equal at the start, equal next values
(proved), so equal in every cycle, and free otherwise. Registers without a
reset among them (``acc_we_q``, ``acc_addr_q``, ``acc_wdata_q``,
``rdata_q``) may so start at any value that is the same in both copies.
Every kept register but the reset pipeline has a synchronous reset, so
its start value of 0 stands for any start before the first reset edge.

Bad inputs
==========

The proof must fail on copies that do change an output:

* ``frame_error_q`` stuck at 0 the same way (line 168). Its set input comes
  from the ingress, which is free here.
* Mutant 11 on an RTL whose barrier in ``seq`` does not wait for
  ``all_done`` (line 142, edited in both copies). A round's ``sq_go`` can
  then reach a busy partition, band errors are reachable, and the mutant
  shows in STATUS. This is the invariant that the proof rests on.

Command and result
==================

::

  make mutant-11

One run on this work tree (Yosys 0.69 with its ABC, one core each):

=============================== ========== ========== ============ ========= ===========================
case                            build (s)  prove (s)  registers    after     verdict
                                                                   merge
=============================== ========== ========== ============ ========= ===========================
mutant 11                       30.6       4.7        1,399        96        proved
bad: ``frame_error_q`` at 0     34.6       2.7        1,418        2         differs in frame 2
bad: barrier without done       32.4       4.7        1,399        96        differs in frame 271
=============================== ========== ========== ============ ========= ===========================

``make mutant-11`` took 110 s in all (98 s in an earlier run of the same
files). The proof's invariant has 134 clauses over the 96 registers left
after the merge; ``pdr`` took 2.4 s.
The counterexample of the second bad input is 271 frames long: reset, a
first launch of 259 edges, a barrier at once, and the second round's
``sq_go`` into a busy partition.

What is left out
================

* The proof is of the RTL. Sign-off's own mutant check was not run again,
  and its verdict for mutant 11 is not changed by this run.
* The units kept apart are proved to see equal inputs, not to be correct;
  the clock ``clk_mgmt`` and the crossing into ``mgmt_if`` lie inside them.
* Before the first reset edge the kept registers are taken at 0 in both
  copies; what the outputs show before any reset is not compared.
