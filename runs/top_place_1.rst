===========
top-place-1
===========

First placement of ``lpm_top`` with the eight partitions as a stand-in
abstract of the planned size (110 x 92 um), before the partition's own
abstract existed (``make synth-top floorplan-top place-top``, 4 threads).

It read a worst slack of -465.1 ps and a total of -20,604 ps over 212
endpoints. Every path that the floorplan decides passed: crossbar to
partition +4.6 ps, sequencer +49 ps, broadcast +71 ps, partition to crossbar
+104 ps, partition to readout +135 ps. The misses had three causes.

* Partition ``scan_out`` to the top's ``scan_out`` ports, -465 ps, 8
  endpoints. The partition kept 70% of the period on its scan ports, and the
  top port kept 30% as outside delay, leaving nothing for up to 240 um of
  spine to the south pins. Fix: the partition's scan ports keep half the
  period, and the top's scan ports in func carry no outside share (the tester
  reads the chains only in shift).
* ``u_readout``, -206 ps, 191 endpoints. Four stages were 32 to 37 cells deep:
  the fold accumulator, a 2:1 select followed by 36 x 6 products in one stage,
  two 42-bit sums and a shifted 49-bit sum in the next, and the 64-bit ring
  add behind two selects. Fix: the readout pipeline is deepened in the RTL.
* ``ig_valid`` into the ingress counters, -30 to -55 ps. The port arrives at
  395 ps and then passed 15 to 18 cells. Fix: ``ig_ready``'s next value is
  chosen by the pin from two values computed from registered state, and the
  counters work from the pin register.

A scratch global route of this placement had 20 gcell edges over by one
track, at worst in the spine at (178, 100) um, with M4 at 35% and M6 at 37%:
the spine's wire count fits.
