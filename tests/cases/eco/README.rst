=========================================
Bad cases of release 1.3's change: record
=========================================

``wrong_address/change.tcl`` and ``base_layer_swap/change.tcl`` are wrong
copies of ``eco/status_overrun/change.tcl``, the metal-only change of
release 1.3. On release 1.2's base, ``equiv`` failed on the first (read
data bit 4 at CTRL's address, ``u_regs.rdata_q[4]``) and ``frozen`` on the
second (a base cell swapped to LVT); the runs are in
``runs/eco_release_1_3.rst``.

They are kept as that record and are no longer run:

* They wire nets and cells of release 1.2's synthesized top by name
  (``_21742_`` for ``write_status``, for instance). A top synthesized again
  names its nets otherwise, so on another base they would wire other
  logic, and the failure would no longer say anything about the check.
* The function that they build is in ``rtl/``, so the base already has it.
* They were judged with ``signoff/lpm_top.toml -D layout=FOLDER`` and its
  ``[frozen]`` table against release 1.2's rebuilt base. The base build
  has neither; ``signoff/lpm_top_eco.toml`` judges a change on the present
  base.

Both run as recorded in a checkout of release 1.3's commit, 109d95a.
The other files here are the ECO stage's own cases (descriptions and
``tiny.def``), which ``make eco-test`` runs.
