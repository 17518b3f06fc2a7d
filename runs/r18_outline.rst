=============================================
r18 Release 1.2 in an outline at 68% flat
=============================================

1 Cause
=======

Run r17 signed off release 1.2 in release 1.1's outline, where the gated
tile left the flat utilization at 61.02% against the requirements' 68% at
RTL freeze. The outline was derived again from the frozen RTL of release
1.2 (specification, section 8.2): tiles of 38.448 x 62.1 um in a die of
270.864 x 136.2 um, 35,292 um2 of core less the keep-out. The routed tile
then fills 85% of its core, where the r17 tile filled 74%.

2 Tile at global route
======================

The tile was taken to global route with one change at a time, each after
reading where the overflow lay. The results are given in the following
table. Overflow counts gcell edges over capacity after the repair of global
route, and slack is the flow's at SS.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow
     - Setup SS
     - Where and why
   * - placement density 0.86
     - 7
     - +17.0 ps
     - none when placed, seven edges one track over after repair, in the
       pin band at x = 8.6 to 12.5 um, where the data pins fan out into
       the sample buffer and its read multiplexers
   * - density 0.84
     - 1
     - +15.0 ps
     - one edge in the core, at (22.2, 45.0) um
   * - density 0.86, cap over the pin band given as 0.80
     - 0
     - +20.7 ps
     - the cap takes percent, so the band was left empty (0.4% of its
       area placed) and the rest filled to 94%; not kept
   * - density 0.86, cap of 80% over the pin band
     - 1
     - +23.2 ps
     - one edge beside the M5 strap at x = 22.3 um (capacity 11, usage
       12), among the forward-metric buffer's read multiplexers; 200
       rounds of the final global route and a layer adjustment of 0.18
       left the same edge over
   * - as above, routability target 0.90
     - 0
     - +15.1 ps
     - the placer's estimate put the top 1% of gcells at 0.98 of its
       target, so it never spread them; at 0.90 it does

The last layout was kept and routed with no rule violation, at +13.8 ps
of setup and +7.8 ps of hold in the flow's timing. Its tree is one level
deeper than r17's (148 leaf buffers against 144), and the insertion rose
from 142.3 to 163.2 ps at SS and from 83.3 to 96.7 ps at FF.

3 Top
=====

The first routed top had 5 rule violations: each M8 VDD strap ended
0.652 um from the keep-out, where a 2 um wide strap needs 1.0 um (M8
spacing table). pdngen keeps only the minimum space from an obstruction,
so a copy of the keep-out 1 um wider now stands on M8 and M9 while the
grid is built, and the straps end at the last M9 strap instead. Sign-off's
ir check then stopped on feed points that lay on no wire: the die is 136.2
um high, the four bump rows come within 0.1 um of its edges, and the
straps end one row inside it and 2 um short of the keep-out. make bumps
now leaves out the feed points beyond a strap's end (242 in place of 270).

The trunk trim by rank slowed two ranks and left the top's mean -7.1 ps
at SS and +4.6 ps at FF from the tiles. A search over every count of
slowed stages on each trunk for the top's mean alone found street 1,
corner 3, collector 0, at -5.1 and +5.2 ps, and was committed for this run.

4 Whole sign-off
================

make signoff ran in a clean clone of commit c985b9c with
SIGNOFF_ARGS="-j 6 --record", in 48 minutes 2 seconds, and exited 0. Both
levels end SIGNOFF PASS (tile 26 passed, top 29 passed), and the own
checks, flat timing and the block drop check pass. Lines from the reports:

.. code-block:: text

   pass drop/VDD: 0.52871 % (at most 1), 3.7 mV at input411 (5.589, 0.81)
   pass drop/VSS: 0.46557 % (at most 1), 3.26 mV at clkbuf_leaf_1_core_clk (19.548, 35.1)
   SIGNOFF PASS bcjr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   pass drop/VDD: 0.96357 % (at most 2), 6.75 mV at output2357 (270.243, 77.76)
   pass drop/VSS: 1.4394 % (at most 2), 10.1 mV at input2266 (0.243, 66.15)
   SIGNOFF PASS bcjr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  flat utilization  69.58 %, at least 68 %

The figures against run r17 are given in the following table.

=============================================  ================  ================
Figure                                         r17               r18
=============================================  ================  ================
setup SS, tile and top                         +27.4, +73.2 ps   +29.8, +60.3 ps
hold FF, tile and top                          +9.0, +8.7 ps     +8.0, +9.3 ps
flat func setup SS, hold FF, LLR return        +27.4, +8.3,      +32.3, +8.0,
                                               +73.7 ps          +60.6 ps
loops, forward and backward                    +32.4, +42.2 ps   +36.5, +41.5 ps
level skew mean, SS and FF                     -1.7, -2.5 ps     -5.4, +3.3 ps
level skew worst tile, SS and FF               -6.8, -4.3 ps     -8.3, +6.7 ps
drop, tile VDD and VSS                         0.78, 0.70%       0.53, 0.47%
drop, top VDD and VSS                          0.91, 1.34%       0.96, 1.44%
block drop check VDD and VSS                   1.50, 1.40%       1.10, 1.12%
block power, tile, top's own cells             66.09, 4.972,     65.85, 4.983,
                                               6.422 mW          6.059 mW
SLVT share, tile and top                       18.75, 20.98%     17.94, 17.76%
flat utilization                               61.02%            69.58%
=============================================  ================  ================

The views trial passed on this build's views, every port at least 0.43 ps
less slack in its view than in the layout at SS and FF.

5 What followed
===============

The top's registers spread from 291.9 to 338.5 ps at SS in the flow's
timing, where r17's lay within 299.6 to 312.4 ps. The set chosen for the
top's mean had balanced it by offsetting its regions: with the corner's
three stages slowed and the collector's none, the corner's registers lay
20.5 ps after the tiles' at SS and the collector's 16.9 ps before them,
which cost the LLR return 10.4 ps in flat timing (+60.6 ps, against +71.0 ps
with the trim by region in run r19). Each trunk now takes the count that brings
its own registers nearest the tiles' (run r19). The release runs that had
started on this build were stopped when that change was made, and did not
end.
