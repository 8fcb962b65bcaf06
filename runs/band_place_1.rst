============
band-place-1
============

First placement of ``lpm_band`` at full size, from the first synthesis
(``make synth-band floorplan-band place-band``, 6 threads).

Synthesis gave 16,681 standard cells and the four SRAMs, 3,570 flops and
2,509.6 um2 of cells, with 47.9% LVT, 46.7% RVT and 5.4% SLVT. This is 33%
under the planned 25,000 cells, while the cell area is only 16% under the
planned 3,000 um2: the lanes' carry-save trees map onto 3,224 full-adder
cells instead of many small gates, and the lanes are 12,690 cells (76%).

Timing-driven global placement on a core of 108.86 x 98.01 um read a worst
slack of +13.1 ps and no negative slack at SS, at 50.4% utilization before the
tree and repair. The three worst paths were all in the lanes:

====================================================================== ==========
path                                                                   slack (ps)
====================================================================== ==========
``g_lane[0].u_lane.p2_re_q[15]`` to ``q_re_rows_q[26]`` (stage 3)       +13.1
``p2_*_rows_q`` (stage 1)                                               +26 to +45
``round_re_q``, ``round_im_q`` (stage 5)                                +40
====================================================================== ==========

About 180 ps of the worst path is the fan-out of ``p2_re_q[15]`` (25 loads).
No RTL change followed: the five-stage minimum of the plan (DR-10) became a
seven-stage lane, which has margin. Keeping the lane as its own hierarchy
lost 27 ps, so synthesis is flat.
