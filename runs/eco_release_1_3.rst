===============
eco-release-1.3
===============

Release 1.3 of ``lpm_top`` adds ``STATUS.result_overrun`` (bit 4, W1C) and
the ID's revision byte 0x02 in metal only, on release 1.2's base layers.
The base is rebuilt from the committed files of release 1.2 (the RTL in
``rtl/`` is release 1.2's, unchanged) and must have the checksums of
``eco/status_overrun/base.sha256`` before the change runs. The change is
``eco/status_overrun/change.tcl``; the RTL, bench and design description of
release 1.3 are ``eco/status_overrun/rtl.patch``, applied to a copy. The
partition is not changed.

Logic
=====

The base's netlist was read for the nets that the new logic needs (the
synthesized decodes keep their polarity, so several are low-active). Every
one of them exists, so no decode had to be rebuilt:

=================== ===============================================================
net                 meaning in the base
=================== ===============================================================
``_21742_``         ``write_status``: a write to STATUS in its access cycle
``_11074_``         ``acc_wdata_q[1]``; ``_01355_`` is ``acc_wdata_q[4]``, low (QN)
``_06593_``         ``publish_done_q``, low; ``_06569_`` is ``result_valid_q``, low
``_11083_``         the unit's synchronous reset, high in reset
``_09162_``         ``acc_addr_q`` is not STATUS (word 2)
``_09155_``         ``acc_addr_q[3:0]`` is not 0; ``_09145_``, ``_09146_``: bits 13:8, 7:4
``_09317_``         read data bit 4 (pins A2 and A3 of ``_23810_``, into ``rdata_q[4]``)
``_09166_``         read data bit 0, low; ``_09193_`` read data bit 1, low
=================== ===============================================================

The register is ``spare_c05_sdfhx1_0``. Its state is the bit and its QN the
bit's complement, so the register keeps the RTL's polarity, and its D is

::

    D = rst & ( overrun & !(write_status & wdata[4])
              | publish_done & result_valid & !(write_status & wdata[1]) )

in four gates (NAND2, NOR2, AOI22, AOI21), an inverter for
``acc_wdata_q[4]`` and a NOR2 for the reset. Read
bit 4 gains ``STATUS & overrun & !we`` through a NOR2 and an AO22. ID bit 0
is cleared and bit 1 set on word 0 through an INV, a NOR2, two NAND2 and an
AOI21. The spares in use:

======== ========================================================================= ==========
cluster  spares                                                                    for
======== ========================================================================= ==========
c05      ``sdfhx1_0``, ``nand2x1_0``, ``nor2x1_0``, ``invx3_0``, ``aoi22x1_0``,    the bit,
         ``aoi21x1_0``, ``nor2x1_1``, ``nor2x2_0``, ``ao22x1_0``                   read bit 4
c06      ``invx1_0``, ``nor2x1_0``, ``nand2x1_0``, ``aoi21x1_0``, ``nand2x1_1``    ID bits 0, 1
======== ========================================================================= ==========

Both clusters lie on the spine's centre line, c05 at x = 189 to 193 um and
c06 at x = 223 to 228 um, y = 120 um; the register file's cells lie at
x = 189 to 219 um, y = 117 to 137 um, so every connection is within the
clusters' 40 um reach. ``make report-spares`` on the released layout reads
14 spares in use, 400 left, reach 37.1 um (37.2 before) and these left of
each kind: AO22 35, AOI21 16, AOI22 17, BUFx2 18, BUFx4 18, INVx1 53,
INVx3 17, NAND2x1 33, NAND2x2 18, NOR2x1 33, NOR2x2 17, OAI21 18, OAI22 18,
SDFHx1 35, SDFHx2 18, XNOR2 18, XOR2 18.

Clock and scan
==============

The register's clock is ``clknet_leaf_185_clk_core``, the leaf whose
buffer is nearest c05 (3.2 um) and whose nine sinks arrive at 468.5 to
468.8 ps at SS, at the mean of the top's flops (468.9 ps, release 1.2's flat
clock report). The new sink arrives at 469.47 ps at SS and 272.49 ps at FF
(``make flat-clock`` on the released layout).

The register joins scan chain 1 by metal, between
``u_readout.result_seq_q[8]`` and ``u_readout.result_seq_q[6]``, which
hang on the same leaf, with their scan enable ``net795``. Chain 1 grows
from 4,393 to 4,394 flops (824 at the top). The chain file of the released
top is the flow's with that one entry (``eco/status_overrun/scan.txt``).

First version and its fix
==========================

The first version of the description took ``acc_wdata_q[4]`` from the
base's ``_11096_``, the output of an ``INVxp33`` at x = 210 um, y = 132 um,
about 30 um from c05. A first sign-off of the changed top (stopped after
its early checks) failed ``electrical``:

::

    FAIL  electrical   11 of 13 items passed, 138 s
            fail slew/func/SS: 5 pins over; worst spare_c05_aoi22x1_0/A2 0.3376 ns (at most 0.32), _25579_/B1 0.3374 ns (at most 0.32)

The second version leaves ``_11096_`` as the base has it and takes the bit
from the flop's QN (``_01355_``) through the spare ``INVx3`` of c05:
``electrical`` 13 of 13, ``frozen`` 5 of 5 and ``slack`` 42 of 42 passed
(``signoff run --only electrical,frozen,slack``). The figures below are of
the second version unless a line says otherwise.

Runs
====

::

    make release-top                      41 s (the base up to date): apply 3, route 4, fill 2, final 7, gds 14
    eco: base as in eco/status_overrun/base.sha256
    eco: apply: 119950 cells, 0 changed against the start
    eco: 38 nets touched
    eco: route: 0 wiring faults, 0 router violations
    eco: base files unchanged (15 checked)
    eco scan: chain 1: 825 -> 826 stages

Timing through the touched pins, flat (``make through-slack``, both levels,
func, sta), base against the first version of the change:

======================= ============== ============== ============== ==============
pin                     setup SS base  setup SS 1.3   hold FF base   hold FF 1.3
======================= ============== ============== ============== ==============
``_23810_/A2`` (bit 4)  +172.9 ps      +46.4 ps       +69.4 ps       +72.9 ps
``_23661_/A1`` (bit 0)  +202.6 ps      +121.6 ps      +85.3 ps       +97.7 ps
``_23687_/A1`` (bit 1)  +214.1 ps      +145.1 ps      n/a            +95.3 ps
new register D          n/a            +268.5 ps      n/a            +47.9 ps
new register SI         n/a            +694.6 ps      n/a            +27.3 ps
======================= ============== ============== ============== ==============

Bit 4's setup falls by 126.5 ps: the path from ``acc_we_q`` runs to the AO22
in c05 and back to ``_23810_``, about 25 um each way. It stays above the
block's worst path. The ``_23687_/A1`` hold of the base was not read (its
line is cut off in the base run's log).

Own checks on the first version of the change (the second changes one
net's driver next to it; the release build's own checks below are of the
second):

=============================================== ================= =====================
check                                           release 1.3       release 1.2
=============================================== ================= =====================
flat timing func SS setup (``make flat-timing``) +18.50 ps        +18.5 ps
flat timing func FF hold                         +8.99 ps         +9.0 ps
flat timing shift SS setup                       +575.52 ps       +575.8 ps
unclocked registers in flat timing               293              294
flat clock insertion SS / FF                     481.8 / 289.8 ps 481.8 / 289.7 ps
flat clock skew SS / FF                          23.8 / 25.0 ps   23.8 / 25.0 ps
skew split SS (partition, pins, top flops)       13.5 / 5.7 / 12.8 same
``make scan-flush-top``                          PASS, 0 errors   PASS
``make scan-capture-top``                        BENCH PASS       BENCH PASS
=============================================== ================= =====================

Bad descriptions
================

Two wrong copies of the second version were run through the same ECO stage
and judged by the release configuration with ``-D layout`` pointing at
their results:

::

    make eco-top ECO=case_wrong_address ECO_CHANGE=tests/cases/eco/wrong_address/change.tcl
    signoff run signoff/lpm_top.toml -j 2 -D layout=build/lpm_top/eco/case_wrong_address --only equiv --out ...
    FAIL  equiv        5 of 6 items passed, 110 s
            fail registers: 1 of 6657 registers' next states differ from the synthesised netlist: u_regs.rdata_q[4]

    make eco-top ECO=case_base_layer_swap ECO_CHANGE=tests/cases/eco/base_layer_swap/change.tcl
    signoff run signoff/lpm_top.toml -j 2 -D layout=build/lpm_top/eco/case_base_layer_swap --only frozen --out ...
    FAIL  frozen       4 of 5 items passed, 76 s
            fail base_layers: 2 changes: _23810_ (AO32x1_ASAP7_75t_R gone from 215.46 122.85 MX), _23810_ (AO32x1_ASAP7_75t_L new at 215.46 122.85 MX)

The first puts read bit 4 on CTRL's decode (``_09164_``) in place of
STATUS's; equiv finds ``rdata_q[4]``'s next state wrong against the
resynthesized 1.3 RTL. The second is declared not metal-only and swaps one
base cell to LVT, same footprint, other implant masks; the ECO stage
allows a declared resize, and frozen's ``base_layers`` catches it. A move
or a new cell cannot be written in a description at all (the reader
refuses it, ``tests/eco``).

Not checked
===========

* Dynamic power of the new logic, and at-speed capture through it.
* The 14 spares in use still carry spare names, so ``make spare-leakage``
  counts their leakage with the spares'.
