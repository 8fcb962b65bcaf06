============
band-route-6
============

The partition's first layout with its SRAM clocks gated (release 1.4). Each of
the six SRAM clock pins is driven by its own ``lpm_clock_gate``, enabled by
that port's access (specification, Clock gating). The flow's SRAM clock step
used to take each macro clock pin off the clock before the tree and hang it on
the register tree after it. Below a gate it found no register leaf (FLW 173),
and hanging the pin on an ungated leaf would have bypassed the gate. The step
now takes the gate's clock input off the clock before the tree, and after it
hangs the gate above the leaf driver nearest the pin, with a clock buffer
between the gate and the pin (``flow/common/sram_clock.tcl``).

First try
=========

The gate's clock input went on the net one or two levels above the nearest
leaf driver, with the gate beside the pin. The balance picked the level, the
gate's place and the pin buffer (BUFx4 to BUFx12) whose arrival came nearest
the flops' mean at SS. Every pin took BUFx12 and still came late, and the
flops' skew rose from 12.6 ps (band-signoff-6) to 27.8 ps:

::

   [INFO FLW-0177] sram clock: g_lane\[1\].u_bank.u_ram/rclk at 278.1 ps through g_lane\[1\].u_bank.u_read_gate.u_icg on clknet_3_6_0_clk_core, BUFx12_ASAP7_75t_L at the pin; flops' mean 243.8 ps; fast 153.9 ps (flops' mean 136.3 ps)
   latest flops (nominal, slow): ... {237.7268 {u_acc_wr.offset_q[0]$_SDFFE_PP0P_/CLK}} {237.8473 {u_acc_wr.offset_q[3]$_SDFFE_PP0P_/CLK}}

All four bank gates sat on ``clknet_3_6_0_clk_core``, driven by a BUFx4 whose
only other load was the branch of ``clkbuf_leaf_21_clk_core`` (eight flops of
``u_acc_wr``). The four gates' wires, 10 to 17 um each to the bank pins,
loaded that BUFx4, so those eight flops came 20 ps after the others.

Fix
===

The balance now also tries a third level, and a feed buffer (BUFx2 or BUFx4)
beside the tap net's driver between the tap and the gate, which keeps the
gate's wire off the tap net. Each try is scored by its distance from the
flops' mean at the pin plus twice the delay that it adds at another load of
the tap net. Four pins went on the leaf net of ``clkbuf_leaf_8`` directly,
the capture SRAM through a BUFx4 feed:

::

   [INFO FLW-0177] sram clock: u_capture_ram.u_ram/clk at 250.7 ps through u_capture_ram.u_gate.u_icg on clknet_leaf_3_clk_core, feed BUFx4_ASAP7_75t_L, BUFx12_ASAP7_75t_L at the pin; flops' mean 243.8 ps; fast 137.2 ps (flops' mean 136.3 ps)

Results
=======

Figures of the flow's final report (its own extraction, one session with
both corners; clock figures nominal):

============================= =================== ===================
figure                        first try           band-route-6
============================= =================== ===================
SRAM pins, SS                 228.4 to 249.0 ps   217.5 to 226.0 ps
flops, SS                     210.3 to 238.1 ps   210.8 to 228.3 ps
skew with the SRAMs, SS       38.7 ps             17.5 ps
skew with the SRAMs, FF       20.6 ps             13.8 ps
setup, SS                     +17.3 ps            +25.8 ps
hold, FF                      +9.5 ps             +9.2 ps
hold buffers                  2,218               1,987
global route overflow         0                   0
============================= =================== ===================

band-signoff-7 judged band-route-6: SIGNOFF PASS, 23.67 mW against the goal
of 28.0 mW (40.63 mW in band-signoff-6), setup +35.4 ps at SS, hold +9.1 ps
at FF (``runs/signoff/lpm_band.txt``). The gates' enables have at least
+340.0 ps of setup at SS and +86.4 ps of hold at FF (``make
sram-gate-slack``, the flow's extraction; ``runs/flat/sram_gates_*.txt``).

Not checked: the feed buffer's choice at FF is reported (FLW 177) but not
scored, and the cost sees one other load of the tap net, not all of them.
The flops' skew is 17.5 ps against 12.6 ps before the gates; the latest flops
are ``u_ro_port.data_q``, behind ``u_ro_port.u_gate``, not traced further.
