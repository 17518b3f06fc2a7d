=======================================================
Block drop at the tile cells, whole sign-off of 58acab8
=======================================================

1 Runs
======

The block's static drop at a tile cell is the top's drop from the bumps to
the tile's pin sites plus the tile's drop from those sites to the cell.
Sign-off judges each level alone, the tile against 1.0% and the top against
2.0%. The top's analysis joins the 144 pin sites of each tile and rail to one
node through 1 mohm each and draws the tile's 15.33 mA there, so the sites
sit at one voltage and each takes the current that the top's grid offers.
checks/ir/block_drop.py (make block-drop) solves both levels again with each
site drawing the current that leaves it in the tile's own run.

The inputs are the whole sign-off of commit 58acab8 in a clean clone, with
the run folders build/signoff/bcjr_tile and build/signoff/bcjr_top. Their
ir/, layout/ and report.json were copied as soon as each run ended and the
check was run on the copies. The tile's run ended SIGNOFF PASS and the top's
SIGNOFF FAIL. Lines from the reports:

.. code-block:: text

   bcjr_tile  PASS  ir      drop/VDD: 0.646 % (at most 1), 4.52 mV at clkbuf_leaf_58__02967_ (14.364, 2.97)
                            drop/VSS: 0.70257 % (at most 1), 4.92 mV at clkbuf_leaf_58__02967_ (14.364, 2.7)
   bcjr_top   OPEN  ir      drop/VDD: 3.4123 % (at most 2), 23.9 mV at clkbuf_leaf_94_core_clk (16.902, 67.5)
                            drop/VSS: 2.9626 % (at most 2), 20.7 mV at clkbuf_leaf_69_core_clk (12.582, 67.77)
   bcjr_top   FAIL  levels  pending/*: nothing fails under the pending row bcjr_top:levels: remove the row

The check ran as follows and took 70 s, of which grid_shapes.tcl took
about 10 s and the 32 solves (the largest of 766,335 nodes) 6.4 s.

.. code-block:: sh

   make block-drop DROP_TILE_RUN=COPY/bcjr_tile DROP_TOP_RUN=COPY/bcjr_top

2 Validation
============

Each rebuilt network was solved with its run's cell power and ideal
sources and compared with the run's drop at every cell pin. At the top the
tiles were drawn as the run draws them, and the run's drop at each tile's
own node was compared as well. The tolerance is 10% of the run's worst
drop, and 10% of the run's drop at a tile's node. The following table gives
the results.

=====  ====  =======  ==========  ============  ==============  ==========  ================
Level  Net   Pins     Run's       Rebuilt at    Largest error   Median at   Tiles' nodes,
                      worst (mV)  that pin      (mV, share)     200 worst   largest error
=====  ====  =======  ==========  ============  ==============  ==========  ================
tile   VDD   26,232   4.522       4.532         0.240, 5.3%     1.3%
tile   VSS   26,232   4.918       4.807         0.222, 4.5%     1.2%
top    VDD   213,529  23.886      23.799        0.547, 2.3%     0.8%        0.058 mV, 2.1%
top    VSS   213,529  20.738      20.866        0.565, 2.7%     0.6%        0.029 mV, 1.2%
=====  ====  =======  ==========  ============  ==============  ==========  ================

No via scale was fitted. Every via level is at 1.0 at both levels, against
V1 3 and V5 2 in the drop breakdown of run r07. Two things replace those
fits. A bar cut counts the cuts that its cut class gives, as the solver
counts it, so a tile landing on V5 (two 0.216 um bars) counts 16 cuts and
0.74 ohm, not 5.9 ohm. With one cut a bar the rebuilt top stood 0.8 mV
above the run at every tile. A via array that the solver split into several
resistors gives each the cuts nearest to its two nodes. A wide M8 or M9
strap holds nodes off its centre line, and a step between two of them takes
its longer side as the length, as the solver does.

3 Pin site currents
===================

The following table compares the current that each of a tile's 144 sites
takes in the tile's own run with what it takes in the top's run. The band
sites are the six at y = 3.3 um, over the port registers.

====  ======================  ====================  ======================  =====================
Net   Tile's run, a site      Tile's run, band      Top's run, a site       Top's run, band share
====  ======================  ====================  ======================  =====================
VDD   41.0 to 345.7 uA        10.5%, 1.614 mA       4.2 to 839.3 uA         1.6% to 4.8%
VSS   36.0 to 335.5 uA        10.4%, 1.597 mA       0.7 to 695.3 uA         0.8% to 5.7%
====  ======================  ====================  ======================  =====================

The even split is 106.5 uA a site. The top's run feeds each tile where the
top's grid is strongest, and the band sites, under the narrowed M6 pair,
take a twelfth to a half of the current that the tile draws there.

4 Top's drop at the band sites
==============================

The top was solved with its own cells and every site drawing its current
from the tile's run (step 3 of the check), and then together with twelve
copies of the tile (coupled). The following table gives the top's drop at
the six band sites of each tile in mV, with the run's drop at the tile's
own node for comparison.

==========  =============  =======  =====  =============  =======  =====
Tile        VDD step 3     VDD      VDD    VSS step 3     VSS      VSS
            (band sites)   coupled  run    (band sites)   coupled  run
==========  =============  =======  =====  =============  =======  =====
u_tile[0]   4.53 to 6.60   5.05     3.29   5.64 to 10.13  7.74     2.54
u_tile[1]   5.18 to 7.41   5.77     2.80   3.59 to 9.27   5.62     2.61
u_tile[2]   4.77 to 6.52   4.47     2.90   5.81 to 11.65  7.13     2.71
u_tile[3]   4.87 to 8.12   6.20     2.96   3.63 to 6.07   4.45     2.66
u_tile[4]   4.98 to 8.49   5.03     2.87   4.97 to 7.04   5.37     2.15
u_tile[5]   5.44 to 11.32  7.24     2.99   4.10 to 5.84   3.91     2.72
u_tile[6]   6.15 to 7.87   6.52     2.92   3.63 to 7.25   4.59     3.09
u_tile[7]   4.56 to 7.43   5.20     3.01   4.20 to 7.18   5.56     2.38
u_tile[8]   5.84 to 11.67  7.43     2.86   3.14 to 5.49   3.84     2.40
u_tile[9]   4.52 to 8.40   5.10     3.19   4.63 to 6.85   5.32     2.30
u_tile[10]  4.97 to 8.05   6.08     2.62   3.49 to 6.03   4.61     2.75
u_tile[11]  3.94 to 6.35   4.21     2.69   5.44 to 10.94  6.90     2.35
==========  =============  =======  =====  =============  =======  =====

The coupled column gives the worst band site. With the tile's own site
currents the top drops up to 11.7 mV at a band site, four times the run's
figure at the tile. Held at those drops, the tile's straps move current
between its sites, and the largest change of a site's current is 0.3 to
0.9 mA (the check's shift column). Step 3 therefore overstates the band,
and the coupled solution, in which that current is traded, drops at most
7.4 mV (VDD) and 7.7 mV (VSS) there.

5 Block drop
============

The following table gives the worst tile cell of each rail, with the
figures that the level checks give for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - tile's run, worst cell
     - 4.52 mV, 0.646%
     - 4.92 mV, 0.703%
   * - top's run, worst tile node
     - 3.29 mV (u_tile[0])
     - 3.09 mV (u_tile[6])
   * - sum of the two level figures
     - 7.81 mV, 1.12%
     - 8.01 mV, 1.14%
   * - block, site currents of the tile's run
     - 14.31 mV, 2.04%, u_tile[8] _24473_ (0.567, 4.05), top 11.18 and tile 3.12
     - 14.42 mV, 2.06%, u_tile[2] u_input.beat_data[3] (0.999, 3.78), top 11.04
       and tile 3.38
   * - block, coupled
     - 10.67 mV, 1.52%, u_tile[6] clkbuf_leaf_58__02967_
     - 11.43 mV, 1.63%, u_tile[0] hold1568

Every tile cell is within 3% on both rails by either method. The sum of the
two level figures understates the block by a factor of about 1.4 (coupled)
to 1.8 (site currents of the tile's run), because the top's run spreads each
tile's current over the sites that its grid feeds best, while the tile's
worst cells draw through the band sites. The worst cells lie in the rows
2.4 to 4.6 um from the street edge, at the input registers and their clock
leaves, as in the tile's own run.

The top's own cells are judged too, since the 3% holds for every cell of the
block. The following table gives their worst drop.

==================================  ================  ================
Currents at the tile sites          VDD               VSS
==================================  ================  ================
top's run (sign-off)                23.89 mV, 3.41%   20.74 mV, 2.96%
site currents of the tile's run     24.09 mV, 3.44%   21.79 mV, 3.11%
coupled                             24.00 mV, 3.43%   21.73 mV, 3.10%
==================================  ================  ================

The control corner's clock buffers (rebuffer2810 and clkbuf_leaf_69_core_clk)
set these, as in run r09, and the tiles' band currents raise the street's
drop on VSS above 3%. The check therefore fails on the base run, with
6 items passed and 2 failed (top cells, VDD and VSS). That miss is the one
that signoff/pending lists for bcjr_top:ir.

6 Failure on bad inputs
=======================

The check was run on three altered copies of the base run's files. The
following table gives what each changed and the line that failed. Each
exited with 1, and the first two added their validation failure to the two
of the base run.

.. list-table::
   :header-rows: 1

   * - Input
     - Failing line
   * - tile's VDD.current.csv without the row of the M5 strap segment from
       (38.112, 2.97) to (38.112, 3.51) um
     - ``FAIL  validate tile VDD  26232 pins, largest error 4.065 mV at
       u_llr_buffer.data_n_q[73]$_DFF_P_, 89.9% of the run's worst (at most 10%)``
   * - top's VDD.tcl with the power of u_tile[5] scaled by 1.5
     - ``FAIL  validate top VDD`` and ``at the 12 tiles' own nodes: largest
       error 1.157 mV at u_tile[5], 38.8% of its 2.985 mV in the run (at most 10%)``
   * - tile's VDD.current.csv removed
     - ``FAIL  block drop  missing .../ir/VDD.current.csv``

A tile's power scaled by half moves the top's worst pin by only 4.8% of the
top's worst drop, which the first tolerance alone lets through, so each
tile's node is held to 10% of its own drop as well.

7 Not checked
=============

The networks are rebuilt from the resistors that the runs list, so a
resistor missing from a current file is seen only through its effect on the
drop. A removed row that carried little current would pass the validation.
A cell's current is shared between the two rail nodes on either side of its
pin, where the solver gives it to one, which sets the tile's largest error
of about 0.24 mV. Every tile instance takes the one tile run's cell power,
and the tile's pin node joins the top's site through 1 mohm in the coupled
solution. The drop is static, at the workload power of each run.
