==============================================
r12 Top clock tree on delay trunks
==============================================

1 Cause
=======

In run r10 the top's worst drop lay at clkbuf_leaf_94_core_clk (16.902,
67.5), where the control corner meets the street. The tree there held 224 of
the clock's 287 cells and drew 2.754 of its 3.257 mW (r10 record). Its 264
leaves drove one to seven registers each, and 140 cells were BUFx12.

The tree builder keeps every new cell out of a fence whose members it is not,
whatever the fence's type. The control corner is a fence, so the leaves of
its 391 core_clk registers and its 161 apb_clk registers could only stand
along its north edge in the street, with one leaf for each few registers to
hold the slew over the long wires down into the corner. The balancing delay
to the tiles' insertion came on top of that.

2 Designs
=========

Each design was judged after the tree and global route of the top, on the
placement of the tile's bounded views (run r11), and the last one after
routing with sign-off's ir check. The designs and their results are given
in the following table. Insertion and skew between levels are the flow's,
at SS and FF, skew being the tiles' mean arrival less the top's.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - trunks of 6, 8 and 4 LVT BUFx4 (street, corner, collector), fences as they stand
     - the corner's tree 157 cells, 92 of them driving one register, all along the fence's edge; insertion 419 ps
   * - fences made inclusive while the trees are built
     - the corner's leaves still stood on the fence's edge, with 108 ps of slew at its registers
   * - fences lifted while the trees are built, set up again after
     - the corner's tree 21 cells inside the corner, 36 ps of slew; insertion 428 ps, since the trunks were long
   * - trunks of 3, 4 and 2 stages
     - insertion 348 ps at SS
   * - trunks of 2, 3 and 1 stages
     - insertion 328 ps at SS (release 1.0: 327 ps), skew -0.9 and -1.3 ps
   * - the taps' trees held to LVT cells
     - the builder had sized them from every library, with 60 SLVT cells; with SLVT and RVT barred while the trees are built, all are LVT
   * - leaves of 32 registers in place of 24
     - global route of the street's west end without overflow, where 24 left one or two edges one track over at (60, 76.4) and a diameter of 20 um left three

Routed, the top's registers came out 10.9 ps (SS) and 8.7 ps (FF) ahead of
the tiles' mean arrival, since the builder balances on estimated wires. The
first stage of each trunk swapped from LVT to RVT BUFx4, which has the same
footprint, moved the top's mean by 13.4 ps at SS and 4.6 ps at FF and left
-2.5 ps at SS, +2.1 ps at TT and +4.0 ps at FF. This trim is now a scripted
step of the top's ECO stage.

3 Result
========

sign-off's ir check on the routed top (signoff run --only ir) gave the lines
below. The worst VSS point is now an input buffer of the sample ports at the
west edge.

.. code-block:: text

   pass drop/VDD: 0.89843 % (at most 2), 6.29 mV at clkbuf_leaf_3_clktrunk_street_1_out (6.642, 75.06)
   pass drop/VSS: 1.3223 % (at most 2), 9.26 mV at input2189 (0.243, 72.63)

The clock cells of that run (checks/clock/clock_power.py) and the flow's
own clock power (report_power at TT on the final layout, the Clock group)
are given in the following table against run r10.

==================================  ==================================  =================================
Figure                              r10                                 this run
==================================  ==================================  =================================
core_clk cells                      287: BUFx12 140, BUFx8 49, BUFx4    62: BUFx12f 37, BUFx16f 4, BUFx12
                                    98                                  3, BUFx8 5, BUFx6f 4, BUFx4 6,
                                                                        BUFx4 RVT 3
apb_clk cells                       127                                 8
core_clk power (sign-off)           3.257 mW                            1.052 mW
cells and power in the spot         224, 2.754 mW                       12, 0.238 mW
clock power (flow, TT)              3.35 mW                             1.08 mW
top drop VDD, VSS                   3.41%, 2.96%                        0.90%, 1.32%
==================================  ==================================  =================================

The whole sign-off of this layout then failed its sdc check, because the top's
constraints set the derate of the tile's view cells to 1.0 so as not to
derate the bounded views twice, and sign-off holds every derate to 5%. The
exemption was removed, so the top now derates the tile's bounded arcs again,
which costs margin on the paths between tiles and top but leaves the views
pessimistic. The figures of the released layout are those of run r13.
