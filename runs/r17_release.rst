===============================================
r17 Whole sign-off of release 1.2
===============================================

1 Run
=====

One make signoff ran in a clean clone of commit e55ad06 with
SIGNOFF_ARGS="-j 6 --record", in 40 minutes 3 seconds. It rebuilt both
levels from synthesis to GDS and their views, proved each level's netlist
equal to the RTL, ran the whole sign-off at the tile and then at the top, and
then the project's own checks, flat timing and the block drop check.
runs/signoff.csv came out equal to the committed file, which run r16 had
recorded. Then signoff run --release ran at each level on the same build,
each with its own --out.

.. code-block:: sh

   make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 6 --record"
   signoff run signoff/bcjr_tile.toml --release -j 6 --out build/release/bcjr_tile
   signoff run signoff/bcjr_top.toml --release -j 6 --out build/release/bcjr_top

Every figure of this run equals that of run r16. The views trial, the
gating figures of flat timing and the power breakdown were taken from the
layouts of run r16, whose views and files equal this run's (section 4).

2 Verdicts
==========

Both levels pass every check, in the whole run and at the release bars.
Lines from the reports:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  ir           2 of 2 items passed, 402 s
         pass drop/VDD: 0.78443 % (at most 1), 5.49 mV at input398 (0.513, 0.81)
         pass drop/VSS: 0.70343 % (at most 1), 4.92 mV at hold855 (0.513, 1.08)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bcjr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

   PASS  ir           2 of 2 items passed, 253 s
         pass drop/VDD: 0.911 % (at most 2), 6.38 mV at rebuffer1980 (213.408, 77.76)
         pass drop/VSS: 1.336 % (at most 2), 9.35 mV at input2222 (0.243, 73.17)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bcjr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The whole runs ended SIGNOFF PASS with 26 and 29 checks passed, the record
check not applicable there. The mutants check leaves four survivors in the
tile (25, 96, 97, 98) and five at the top (14, 24, 30, 99, 103) in the whole
run, and top 110 as well at the release bars, which leave out the second
bench that catches it. Each is given with its argument or test in the
record of the mutant survivors.

The project's own checks passed, the flat utilization on its row of the
pending list (``OPEN  flat utilization  61.02 % is under 68 %``). The
tile's drop moved from the clock leaves of the street-edge band to the
sample pins' input buffers at the west end of the pin edge, and rose from
0.65% to 0.78% on VDD, inside the tile's 1.0% share.

3 Before and after
==================

The figures of release 1.2 are given against release 1.1 in the following
table. Release 1.1's come from run r14, a whole sign-off of commit 154a199
that repeated run r13's figures. Power by part is the power breakdown of
both runs (Release 1.1 power breakdown, sections 2, 3 and 7), clock cells
are the breakdown's clock group (gates included), insertion is the layout
flow's mean at the registers, the skew between levels is the level skew
check on sign-off parasitics (tiles' mean less the top's, and the worst
tile), and gating slack is the worst clock gate enable in flat timing on
sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r14)
     - Release 1.2 (r17)
   * - block power at the workload
     - 134.67 mW
     - 66.09 mW (-50.9%)
   * - tile power (internal, switching, leakage)
     - 10.734 mW (7.457, 3.249, 0.028)
     - 4.972 mW (3.053, 1.887, 0.032)
   * - tile registers, combinational cells
     - 5.792, 2.757 mW
     - 2.012, 2.229 mW
   * - forward-metric, sample and LLR buffers, input register
     - 1.774, 1.373, 0.729, 0.419 mW
     - 0.296, 0.300, 0.132, 0.010 mW
   * - LLR unit
     - 0.596 mW
     - 0.393 mW
   * - tile clock cells
     - 106 cells, 2.185 mW
     - 224 cells (77 gates), 0.731 mW
   * - top's own cells, top clock cells
     - 5.862 mW, 74 cells 1.077 mW
     - 6.422 mW, 78 cells 1.199 mW
   * - tile cells, synthesized and placed, cell area
     - 13,877, 15,125, 2,392.2 um2
     - 9,322, 10,630, 1,975.9 um2
   * - top cells, synthesized and placed, cell area
     - 3,575, 6,442, 851.9 um2
     - 3,803, 6,509, 938.6 um2
   * - flat utilization
     - 73.30% routed
     - 61.02%
   * - tile insertion, SS and FF
     - 160.3, 94.5 ps
     - 142.3, 83.3 ps
   * - top insertion, SS and FF
     - 316.8, 176.3 ps
     - 306.0, 174.2 ps
   * - skew between levels, mean, SS and FF
     - -2.4, +3.1 ps
     - -1.7, -2.5 ps
   * - skew between levels, worst tile, SS and FF
     - -6.6, +6.8 ps
     - -6.8, -4.3 ps
   * - setup SS, tile and top
     - +25.5, +85.9 ps
     - +27.4, +73.2 ps
   * - hold FF, tile and top
     - +10.0, +9.3 ps
     - +9.0, +8.7 ps
   * - flat timing, func setup SS, hold FF, LLR return
     - +25.5, +9.3, +109.7 ps
     - +27.4, +8.3, +73.7 ps
   * - gating, setup SS and hold FF, func
     - +165.6, +119.8 ps (12 gates)
     - +143.2, +79.9 ps (924 gates)
   * - loops, worst of 24
     - +34.1 ps
     - +32.4 ps
   * - drop, tile VDD and VSS
     - 0.65%, 0.70%
     - 0.78%, 0.70%
   * - drop, top VDD and VSS
     - 1.00%, 1.35%
     - 0.91%, 1.34%
   * - block drop check, worst tile cell VDD and VSS
     - 2.05%, 2.06%
     - 1.50%, 1.40%
   * - SLVT share, tile and top
     - 12.17%, 23.56%
     - 18.75%, 20.98%

The gating figures of release 1.1 were taken with the gating check of
flat timing, which came later, on run r14's sign-off files. In shift mode
the gate enables of release 1.2 keep +221.5 ps of hold at SS and +105.1 ps
at FF.

4 What was not run on this build
================================

The views trial and the gating report of flat timing ran on the layouts of
run r16, not of this build. Its views are those of r16 (LEF, Liberty,
netlist and SDC equal byte for byte, SPEF but for its date line, GDS equal
in content). The top's LLR return lost 36 ps of setup margin against
release 1.1 and the top's setup fell from +85.9 to +73.2 ps, both with
margin. The layout changed in several ways at once (the tile's views and
insertion, the distributor's added register, the spares and the global
route repair of run r15), and the loss was not traced to one of them. Power was judged at TT on the workload alone, and a disabled
engine's power was not measured (review finding R23).
