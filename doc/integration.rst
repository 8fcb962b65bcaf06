=========================
Cessnock-LPM integration
=========================

These notes are for the chip team that places ``lpm_top`` in the DSP. The
interface (ports, frames, registers, reset) is in the Cessnock-LPM interface;
the budgets are derived in the constraints document.

Hand-off views
==============

``make handoff`` gathers the views into ``build/handoff/`` from a full build
(``make signoff`` builds both levels first).

=============================== ==================================================
file                            content
=============================== ==================================================
``lpm_top.gds``                 the top with the eight partitions merged in
``lpm_top.v``                   routed netlist of the top, partitions as instances
``lpm_top_ss.spef``, ``_ff``    extracted parasitics of the top
``lpm_top.sdc``                 func constraints; ``lpm_top_shift.sdc`` for shift
``lpm_band.gds``                routed partition
``lpm_band.lef``                partition abstract, pins on M5/M6 at the north
                                edge, supply pins on M6
``lpm_band_ss.lib``, ``_tt``,   partition timing views, each written in a session
``_ff``                         with one corner, carrying the partition's clock
                                latency
``lpm_band.v``                  routed netlist of the partition
``lpm_band_ss.spef``, ``_ff``   extracted parasitics of the partition
=============================== ==================================================

Clock
=====

``clk_core`` enters at the north edge in the centre channel. The chip's tree
must deliver it with the DSP's launching flops balanced to 595 ps of insertion:
the port budgets assume that figure, and the block's own insertion from its
``clk_core`` pin to every flop and SRAM clock pin is held to at most 595 ps.
The flat clock report (``make flat-clock``) gives the measured insertion at
each partition clock port and at each class of sink.

``clk_mgmt`` (200 MHz) is asynchronous to ``clk_core``. Nothing in the chip
may time the two together.

Ports
=====

The ingress (``ig_*``) and ``snap_req`` are on the west edge within the
spine's span, the register port and clocks on the north edge in the centre
channel, scan on the south edge in the centre channel. Every output is driven
from a register and every input is registered at the pin, except ``ig_ready``'s
next value, which the pins ``ig_valid`` and ``ig_sof`` select with one mux.

=============================== ============ ============
ports                           input delay  output delay
=============================== ============ ============
``ig_valid``, ``ig_sof``,       340 ps
``ig_data``
``ig_ready``, ``snap_req``                   385 ps
``reg_*`` (clk_mgmt)            2.5 ns       2.5 ns
scan ports, shift at 10 ns      3.0 ns       3.0 ns
=============================== ============ ============

Power
=====

The supply comes from a bump array on M9, 40 um apart on each rail, 72 bumps
of each rail with 16 um pads; the VSS lattice sits half a pitch from the VDD
lattice in x and y. The feed points are in ``signoff/lpm_top_power.toml``.
The static drop budget is 2% of each rail from bump to transistor, split as
1.5% at the top (to the partitions' M6 supply pins) and 0.5% inside a
partition.

The partition's abstract describes each of its M6 supply stripes as 2.7 um
segments that overlap by 0.1 um: the same metal, written so that the top's
drop analysis, which draws a block's current at the middle of each of its
pin shapes, draws the partition's current along the stripes rather than on
its centre line.

Scan
====

Nine chains: ``scan_in[c]`` to ``scan_out[c]`` for ``c = 0 .. 7`` run through
a share of the top's ``clk_core`` flops, a lockup latch and partition ``c``;
chain 8 holds the ``clk_mgmt`` flops. Chain lengths are in the flows' chain
files. A capture pattern pulses one clock domain only.
