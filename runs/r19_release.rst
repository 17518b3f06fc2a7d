=====================================================
r19 Whole sign-off of release 1.2 in its own outline
=====================================================

1 Run
=====

The top's trunks are now trimmed by region (run r18, section 5). One make
signoff ran in a clean clone of commit 9caffb6 with
SIGNOFF_ARGS="-j 6 --record", in 42 minutes 26 seconds, and exited 0. It
rebuilt both levels from synthesis to GDS and their views, proved each
level's netlist equal to the RTL, ran the whole sign-off at the tile and then
at the top, and then the project's own checks, flat timing and the block
drop check. The record changed only the top's setup slack and power, which
were committed (8dd1d92), and signoff run --release then ran at each level
on the same build, each with its own --out. make power-breakdown, make
views-trial and make picture ran on the same build.

.. code-block:: sh

   make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 6 --record"
   signoff run signoff/bcjr_tile.toml --release -j 6 --out build/release/bcjr_tile
   signoff run signoff/bcjr_top.toml --release -j 6 --out build/release/bcjr_top

The tile's layout, views and sign-off equal those of run r18. The trunk
trim slowed the first stage of each trunk:

.. code-block:: text

   level skew     SS +16.2 ps, FF +12.4 ps before; stages slowed street 1 corner 1 collector 1; SS +3.3 ps, FF +8.1 ps after, worst region 9.7 ps

2 Verdicts
==========

Both levels pass every check in the whole run (tile 26 passed, top 29
passed) and at the release bars (section 5). Lines from the reports:

.. code-block:: text

   pass drop/VDD: 0.52871 % (at most 1), 3.7 mV at input411 (5.589, 0.81)
   pass drop/VSS: 0.46557 % (at most 1), 3.26 mV at clkbuf_leaf_1_core_clk (19.548, 35.1)
   SIGNOFF PASS bcjr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   pass drop/VDD: 0.96357 % (at most 2), 6.75 mV at output2357 (270.243, 77.76)
   pass drop/VSS: 1.4394 % (at most 2), 10.1 mV at input2266 (0.243, 66.15)
   SIGNOFF PASS bcjr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  flat utilization  69.58 %, at least 68 %
   PASS  block VDD  worst tile cell 7.718 mV (1.103%) in u_tile[8], at most 3.0%
   PASS  block VSS  worst tile cell 7.855 mV (1.122%) in u_tile[9], at most 3.0%

The mutants check leaves the survivors of run r17, tile 25, 96, 97 and 98
and top 14, 24, 30, 99 and 103 (Mutant survivors and their tests). The
project's own checks passed, the flat utilization with the pending list
empty.

3 Before and after
==================

Release 1.2 in its own outline is given against release 1.2 in release
1.1's outline (run r17) and against release 1.1 (run r14) in the following
table. Power by part is the power breakdown (Release 1.1 power breakdown,
section 8), insertion the layout flow's mean at the registers, the skew
between levels the level skew check on sign-off parasitics (tiles' mean
less the top's, and the worst tile), and gating slack the worst clock gate
enable in flat timing on sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r14)
     - Release 1.2, old outline (r17)
     - Release 1.2 (r19)
   * - die
     - 289.008 x 144.84 um
     - 289.008 x 144.84 um
     - 270.864 x 136.2 um
   * - flat utilization
     - 73.30%
     - 61.02%
     - 69.58%
   * - block power at the workload
     - 134.67 mW
     - 66.09 mW
     - 65.85 mW
   * - tile power, tile clock cells
     - 10.734 mW, 2.185 mW
     - 4.972 mW, 0.731 mW
     - 4.983 mW, 0.752 mW (230 cells)
   * - top's own cells, top clock cells
     - 5.862 mW, 1.077 mW
     - 6.422 mW, 1.199 mW
     - 6.060 mW, 1.164 mW (81 cells)
   * - sample broadcast repeaters
     - 1.601 mW
     - 1.782 mW
     - 1.514 mW
   * - tile cells placed, cell area
     - 15,125, 2,392.2 um2
     - 10,630, 1,975.9 um2
     - 10,649, 1,975.6 um2
   * - top cells placed, cell area
     - 6,442, 851.9 um2
     - 6,509, 938.6 um2
     - 6,698, 933.0 um2
   * - tile insertion, SS and FF
     - 160.3, 94.5 ps
     - 142.3, 83.3 ps
     - 163.2, 96.7 ps
   * - top insertion, SS and FF
     - 316.8, 176.3 ps
     - 306.0, 174.2 ps
     - 312.8, 174.1 ps
   * - skew between levels, mean, SS and FF
     - -2.4, +3.1 ps
     - -1.7, -2.5 ps
     - +3.2, +6.3 ps
   * - skew between levels, worst tile, SS and FF
     - -6.6, +6.8 ps
     - -6.8, -4.3 ps
     - +5.9, +9.6 ps
   * - setup SS, tile and top
     - +25.5, +85.9 ps
     - +27.4, +73.2 ps
     - +29.8, +70.7 ps
   * - hold FF, tile and top
     - +10.0, +9.3 ps
     - +9.0, +8.7 ps
     - +8.0, +9.3 ps
   * - flat timing, func setup SS, hold FF, LLR return
     - +25.5, +9.3, +109.7 ps
     - +27.4, +8.3, +73.7 ps
     - +32.3, +8.0, +71.0 ps
   * - gating, func setup SS and hold FF
     - +165.6, +119.8 ps
     - +143.2, +79.9 ps
     - +173.5, +84.2 ps
   * - loops, forward and backward
     - +35.7, +34.1 ps
     - +32.4, +42.2 ps
     - +36.5, +41.5 ps
   * - drop, tile VDD and VSS
     - 0.65%, 0.70%
     - 0.78%, 0.70%
     - 0.53%, 0.47%
   * - drop, top VDD and VSS
     - 1.00%, 1.35%
     - 0.91%, 1.34%
     - 0.96%, 1.44%
   * - block drop check, worst tile cell VDD and VSS
     - 2.05%, 2.06%
     - 1.50%, 1.40%
     - 1.10%, 1.12%
   * - SLVT share, tile and top
     - 12.17%, 23.56%
     - 18.75%, 20.98%
     - 17.94%, 17.76%

The tile's drop fell from 0.78% to 0.53% on VDD. Its worst VDD point is
still a sample pin's input buffer at the west end of the pin edge. The cap
over the pin band spreads those buffers, which is the likely cause, and
was not checked further. The
top's drop rose slightly, since the shorter die has 242 feed points where
the longer had 270, and its worst VSS point stays at the sample ports. The
block drop check fell from 1.50% to 1.10% with the tile's own part. The
street is 18.1 um shorter, and the sample broadcast's repeaters draw 0.27 mW
less.

The tiles now lie 3.2 ps (SS) and 6.3 ps (FF) after the top's registers
on average, u_tile[0] the furthest at 5.9 and 9.6 ps. Against the
trim of run r18 for the top's mean (-5.4 and +3.3 ps), each region now sits within 9.7
ps of the tiles in the flow's timing, and the top's registers within 12.2
ps of each other at SS (r18: 46.6 ps). The LLR return gained 10.4 ps
(+60.6 to +71.0 ps in flat timing).

4 What was not run
==================

The tile's tree is one level deeper than in run r17 and was not made
shallower. The port budgets of the integration notes were taken from the
views' layout port files, moved by the mean arrival at the top's
registers, not by a timing session of their own. Power was judged at TT on
the workload alone, and a disabled engine's power was not measured (review
finding R23).

5 Release runs
==============

signoff run --release ran in the same clone on commit 8dd1d92, whose only
change from 9caffb6 to the build's inputs is the record, and both levels
pass at the release bars, the record and lock checks among them.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bcjr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bcjr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutants check left the survivors of the whole run and top 110 as well,
which the second bench catches and the release bars leave out, as in run
r17.
