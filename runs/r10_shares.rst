======================================================
r10 Whole sign-off of release 1.0 under the new shares
======================================================

1 Run
=====

The specification's drop shares moved to 1.0% for the tile and 2.0% for the
top (section 7.3 of the Murdochite-BCJR plan and specification), and the
locked limits followed. Nothing else changed, so the tile's layout of release
1.0 was signed off again before any of its files moved. One make signoff ran
in a clean clone of commit f2061bf with SIGNOFF_ARGS="-j 6", and the tile's
run ended SIGNOFF FAIL on one item only: the pending row of its drop, under
which nothing failed any more. The row was removed (commit 58acab8) and make
signoff ran again in the same clone, which rebuilt nothing and ran the whole
sign-off at both levels.

2 Tile
======

The tile passes every check. Its layout, netlist and figures are release
1.0's to the last digit. Lines from its report:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 433 s
         pass drop/VDD: 0.646 % (at most 1), 4.52 mV at clkbuf_leaf_58__02967_ (14.364, 2.97)
         pass drop/VSS: 0.70257 % (at most 1), 4.92 mV at clkbuf_leaf_58__02967_ (14.364, 2.7)
   figures: power_mw=10.734 setup_slack_ns=0.025493 hold_slack_ns=0.009951 cell_area_um2=2392.2
   SIGNOFF PASS bcjr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

3 Top
=====

The top's drop still misses the 2.0% share, and its levels check now finds
the tile passing, so the row that held it open fails as stale and was removed
from signoff/pending. Lines from its report:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 287 s
         fail drop/VDD: 3.4123 % (at most 2), 23.9 mV at clkbuf_leaf_94_core_clk (16.902, 67.5)
         fail drop/VSS: 2.9626 % (at most 2), 20.7 mV at clkbuf_leaf_69_core_clk (12.582, 67.77)
   FAIL  levels       1 of 2 items passed, 0 s
         fail pending/*: nothing fails under the pending row bcjr_top:levels: remove the row
   figures: power_mw=136.54 setup_slack_ns=0.065678 hold_slack_ns=0.008789 cell_area_um2=834.94
   SIGNOFF FAIL bcjr_top (not signed off): 28 passed; failed: levels; open: ir

The clock cells of this run, counted by checks/clock/clock_power.py from the
run's layout and its power per instance, are given in the following table.
The spot is the box from (0, 58) to (40, 78) um where the control corner
meets the street.

=========  =====  ============================================  ========  =========  ========
Clock      Cells  Sizes                                         Power     In spot    Spot
                                                                                     power
=========  =====  ============================================  ========  =========  ========
core_clk   287    BUFx12 140, BUFx8 49, BUFx4 98 (LVT)          3.257 mW  224        2.754 mW
apb_clk    127    BUFx12 52, BUFx8 9, BUFx4 66 (LVT)            0.089 mW  127        0.089 mW
=========  =====  ============================================  ========  =========  ========

4 Not closed
============

The block is not signed off while the top misses its share. The block check
of review finding R14 had not been written when this run was made.
