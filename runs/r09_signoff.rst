===================================================
r09 Whole sign-off of the revised grid, release 1.0
===================================================

1 Run
=====

One make signoff ran in a clean clone of commit 811bbd3, with
SIGNOFF_ARGS="-j 6 --record". It rebuilt both levels from synthesis to GDS
and their views, proved each level's netlist equal to the RTL, ran the whole
sign-off at the tile and then at the top, and then the project's own checks
and flat timing. runs/signoff.csv holds the figures that it recorded.

2 Tile
======

The tile's run ended SIGNOFF OPEN: 25 checks pass and the IR drop, listed in
signoff/pending, is the only miss. Lines from its report:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 133 s
   PASS  drc          3 of 3 items passed, 619 s
   PASS  lvs          7 of 7 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 677 s
   OPEN  ir           0 of 2 items passed, 575 s
         fail drop/VDD: 0.646 % (at most 0.5), 4.52 mV at clkbuf_leaf_58__02967_ (14.364, 2.97)
         fail drop/VSS: 0.70257 % (at most 0.5), 4.92 mV at clkbuf_leaf_58__02967_ (14.364, 2.7)
   figures: power_mw=10.734 setup_slack_ns=0.025493 hold_slack_ns=0.009951 cell_area_um2=2392.2
   SIGNOFF OPEN bcjr_tile (not signed off): 25 passed; open: ir

3 Top
=====

The top's run ended SIGNOFF OPEN: 27 checks pass, the IR drop misses its
share, and levels is open because the tile is. Lines from its report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 54 s
   PASS  lvs          7 of 7 items passed, 236 s
   PASS  drc          3 of 3 items passed, 1294 s
   PASS  mutants      2 of 2 items passed, 1366 s
   OPEN  ir           0 of 2 items passed, 311 s
         fail drop/VDD: 3.4123 % (at most 2.5), 23.9 mV at clkbuf_leaf_94_core_clk (16.902, 67.5)
         fail drop/VSS: 2.9626 % (at most 2.5), 20.7 mV at clkbuf_leaf_69_core_clk (12.582, 67.77)
   OPEN  levels       0 of 1 items passed, 0 s
   figures: power_mw=136.54 setup_slack_ns=0.065678 hold_slack_ns=0.008789 cell_area_um2=834.94
   SIGNOFF OPEN bcjr_top (not signed off): 27 passed; open: ir, levels

The top's drop reads 3.41% here against 3.23% in the --only ir run of r08 on
the same layout, the difference lying in the workload's activity of the
whole run. The following table gives the figures before and after the grid
was revised.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r09
   * - tile drop, VDD and VSS
     - 0.83%, 0.86%
     - 0.65%, 0.70%
   * - top drop, VDD and VSS
     - 3.84%, 3.91%
     - 3.41%, 2.96%
   * - block drop, VDD and VSS (sum)
     - 4.67%, 4.77%
     - 4.06%, 3.66%
   * - tile setup at SS, hold at FF
     - +21.4, +8.5 ps
     - +25.5, +10.0 ps
   * - top setup at SS, hold at FF
     - +59.2, +8.9 ps
     - +65.7, +8.8 ps
   * - power, top with its tiles
     - 137.0 mW
     - 136.5 mW

4 Release runs
==============

signoff run --release then ran at both levels on the same build, each with an
out folder of its own. The release bars leave nothing open, so the misses
that signoff/pending lists fail there, and the record check compares each
level's figures with runs/signoff.csv. The verdict lines:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL bcjr_tile (not signed off): 26 passed; failed: ir
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL bcjr_top (not signed off): 28 passed; failed: ir, levels

A first release run of the top failed its record check as well (cell area
and wire length compared with r06's figures), because the clone's
runs/signoff.csv was replaced by an older copy while that run was going. It
was run again with the file as recorded, and the lines above are that run's.

5 Not closed
============

The block is not signed off: the tile's and the top's IR drops stay in
signoff/pending after three grid designs at each level (runs r06 to r08), and
the top's levels check follows the tile's. Mutant survivors that both runs
note (six in the tile, four at the top) are listed, and their tests are not
yet improved.
