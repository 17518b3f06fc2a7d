===============================================
r13 Whole sign-off of release 1.1
===============================================

1 Run
=====

One make signoff ran in a clean clone of commit 9b83a65 with
SIGNOFF_ARGS="-j 6 --record", in 45 minutes 41 seconds. It rebuilt both
levels from synthesis to GDS and their views, proved each level's netlist
equal to the RTL, ran the whole sign-off at the tile and then at the top, and
then the project's own checks and flat timing. runs/signoff.csv holds the
figures that it recorded. A first attempt on commit 3348dc1 stopped at the
top's global route with two edges one track over (run r11, section 2).

The block drop check, the views trial and the loop-slack table were run on
this build afterwards, with the scripts of the commits that record them,
since the check was merged after 9b83a65 and the views trial's top
comparison needed a fix in the way it names the ports without an arc.

2 Verdicts
==========

Both levels pass every check. Lines from the two reports:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 60 s
   PASS  ir           2 of 2 items passed, 428 s
         pass drop/VDD: 0.646 % (at most 1), 4.52 mV at clkbuf_leaf_58__02967_ (14.364, 2.97)
         pass drop/VSS: 0.70257 % (at most 1), 4.92 mV at clkbuf_leaf_58__02967_ (14.364, 2.7)
   PASS  mutants      2 of 2 items passed, 524 s
   SIGNOFF PASS bcjr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

   PASS  slack        36 of 36 items passed, 51 s
   PASS  ir           2 of 2 items passed, 249 s
         pass drop/VDD: 0.99857 % (at most 2), 6.99 mV at rebuffer720 (82.62, 77.76)
         pass drop/VSS: 1.3457 % (at most 2), 9.42 mV at input2233 (0.243, 75.87)
   PASS  drc          3 of 3 items passed, 1113 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS bcjr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's layout and figures are those of release 1.0 to the last digit,
since nothing that builds it changed. The mutants check notes five
survivors in the tile and four at the top, each listed with its test or
argument in the record of the mutant survivors.

3 Block drop
============

make block-drop on the two sign-off runs of this build passed all ten of its
checks in 70 s. Both rebuilt networks agree with sign-off's own solution
within 0.24 mV (tile) and 0.20 mV (top) at every cell pin. The figures are
given in the following table.

=========================================================  ========  ========
Figure                                                     VDD       VSS
=========================================================  ========  ========
top's drop at the street-edge band sites, with the sites'  11.69 mV  11.65 mV
currents of the tile's own run
worst tile cell, top at its sites plus tile behind them    2.05%     2.06%
worst tile cell, top and tiles solved as one network       1.53%     1.56%
worst top cell                                             1.13%     1.55%
=========================================================  ========  ========

4 Before and after
==================

The figures of this run are given against those of release 1.0 (runs r09
and r10, the same layout) in the following table. Clock cells and their
power are counted by checks/clock/clock_power.py, the flow's clock power is
the Clock group of report_power at TT on the final layout, and the skew
between levels is the tiles' mean arrival less the top's, from the level
skew check on sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - core_clk cells
     - 287: BUFx12 140, BUFx8 49, BUFx4 98, all LVT
     - 65: BUFx12f 40, BUFx16f 4, BUFx12 3, BUFx8 7, BUFx6f 4, BUFx4 4 (LVT), BUFx4 3 (RVT)
   * - apb_clk cells
     - 127
     - 9
   * - clock cells where the corner meets the street (0 to 40, 58 to 78 um)
     - 224 core_clk and 127 apb_clk
     - 15 core_clk
   * - core_clk power, sign-off
     - 3.257 mW, 2.754 mW in that spot
     - 1.067 mW, 0.279 mW in that spot
   * - clock power, flow at TT
     - 3.35 mW
     - 1.08 mW (run r12)
   * - block power
     - 136.54 mW
     - 134.67 mW
   * - insertion to the top's registers, SS and FF (sign-off)
     - 308.6 and 174.9 ps (flow)
     - 317.7 and 177.3 ps
   * - skew between levels, mean (worst tile), SS
     - +9.7 ps (+10.0)
     - -2.4 ps (-6.6)
   * - skew between levels, mean (worst tile), FF
     - (+7.5)
     - +3.1 ps (+6.8)
   * - top drop, VDD and VSS
     - 3.41%, 2.96%
     - 1.00%, 1.35%
   * - block drop at the tile cells (block drop check)
     - not checked
     - 2.05%, 2.06% (coupled 1.53%, 1.56%)
   * - setup at SS, tile and top
     - +25.5, +65.7 ps
     - +25.5, +85.9 ps
   * - hold at FF, tile and top
     - +10.0, +8.8 ps
     - +10.0, +9.3 ps
   * - flat timing, func: setup SS, hold FF, LLR return SS
     - +25.5, +8.8, +80.3 ps
     - +25.5, +9.3, +109.7 ps
   * - flat timing, shift: setup SS, hold SS and FF
     - not recorded
     - +229.3, +26.8, +9.3 ps
   * - top global-route overflow, router markers, antennas
     - 0, 0, none in the kit
     - 0, 0, none in the kit
   * - SLVT share, top
     - 24.88%
     - 23.56%
   * - flat utilization
     - 73.29%
     - 73.30%
   * - LVS and DRC
     - pass
     - pass

The worst tile in the skew check at SS is u_tile[6] and at FF u_tile[0],
both within the 30 ps limit. The top's cell area grew from 834.9 to 851.9
um2 with the trunks and the hold buffers of the bounded views.

5 Views
=======

make views-trial passed every trial on this build's views. Against the
signed-off layout, with the level's constraints, every port of both levels
reads at least 0.44 ps less slack in its view than in the layout at SS and
at FF, and the top's reset inputs have no arc in the view, as expected.

6 Release runs
==============

signoff run --release then ran at both levels on the same build, each with
an out folder of its own, the tile first. The record check compared each
level's figures with runs/signoff.csv as the whole run recorded them. The
verdict lines:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bcjr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bcjr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI's run of make test in a clean clone of commit 04c7402, with an empty
HOME, took 11 minutes 56 seconds and exited 0.

7 Not checked
=============

The drop is static only. The views were compared in func mode only. The
three corners' parasitics of a sign-off run are one file, as sign-off
extracts them.
