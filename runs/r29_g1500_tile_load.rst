.. ---------------------------------------------------------------
.. r29_g1500_tile_load.rst  speed grade 1500, the tile at its output load
.. ---------------------------------------------------------------

============================================================
Run r29: speed grade 1500, the tile at its output load
============================================================

1 Load
======

The nets that the tiles' outputs drive were read from the grade top's
sign-off netlist and parasitics of run r28 (make tile-load, sta, SS). Of
1,116 tile outputs, 154 drive more than the tile's budget of 10 fF. The
worst is tile 0's LLR outputs, whose street wires reach the collector
chain; every other tile's worst is at most 12.3 fF. Release 1.2's top of
run r28 read the same way gives 20.5 fF at u_tile[0]/llr_data[70], and at
most 12.7 fF in the other tiles.

.. code-block:: text

   FAIL  tile load  worst 21.29 fF (wire 20.38 fF) at u_tile[0]/llr_data[24], net _02135_,
         budget 10 fF, 1116 outputs read; 154 above the budget

The grade's tile takes 25 fF, the worst rounded up to the next 5 fF
(specification, section 12.5; review finding R31).

2 Tile
======

Each build below is the grade's tile through GDS in the working build,
read at the flow's final timing at SS.

=====  =========================  ===========  ========  ==================
Build  Budget                     Setup, flow  TNS       Cell area
=====  =========================  ===========  ========  ==================
a      25 fF, output delay 555    -11.1 ps     -545.9    2,067.0 um2, 89.1%
b      25 fF, output delay 535    +1.7 ps      0         2,052.5 um2, 88.5%
=====  =========================  ===========  ========  ==================

In build a all of the 20 worst paths end at output ports, from a scan flop
(SDFHx4, SLVT) through a BUFx12f into 25 fF, 258.6 ps after the edge
against 247.5 ps required: no stronger stage was left. Build b moves 20 ps
of the output budget into the tile, which the street can give (+47.9 ps on
the LLR outputs in run r28). sign-off's timing check alone on build b
(signoff run --only timing) gave setup +8.2 ps and hold +8.9 ps.

3 Top
=====

Each build is the grade's top on build b's views, read at global route.

=====  ===============================================  =========  ========
Build  Change                                           Placed     Repaired
=====  ===============================================  =========  ========
c      none (0.10 held back, density 0.55)              not read   7 edges
d      0.05 held back                                   2 edges    4 edges
e      density 0.45                                     0 edges    2 edges
f      density 0.50                                     1 edge     0 edges
=====  ===============================================  =========  ========

On build a's views the top had given 7 edges both placed and repaired. The
edges lie one track over in the street's pin rows at x = 77 to 106 um
(y = 69.5 to 74.1 um), where the ends of tiles 1 and 2 above and of tiles
11 and 10 below meet within 1.7 um. Their nets are tile 1's LLR outputs
into the collector chain, the scan hop from tile 1 to tile 2 and the
sample broadcast's repeaters into tiles 2 and 10. Build d's count rose
again after repair, so fewer tracks held back was not followed further.
Build f routed with no router violation, setup +70.6 ps and hold +9.3 ps
at the flow's final timing, and became the grade's setting (commit
24f50a9). Builds c to e were not routed in detail. Build f rebuilt in the
working tree from the committed settings gave the same routed DEFs as in
its trial tree (sha256 c5499f97... for the top, 418e71eb... for the tile).

4 Working sign-off
==================

make g1500-signoff ran on builds b and f at commit 24f50a9 with -j 8.

.. code-block:: text

   SIGNOFF PASS bcjr_tile_g1500: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL bcjr_top_g1500 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   bcjr_top_g1500  fail cell_area_um2: 983.64, recorded as 945.51 (within 18.9)
   bcjr_top_g1500  fail setup_slack_ns: 0.078177, recorded as 0.055539 (within 0.0133)

The tile's bench passed all 13 items, reset_phase at 666 ps from the
bench itself and the extra bench with the sixteenth offset among them. The
top's record check compares with the figures recorded in run r28, from
which the top had moved; the clean run with --record records them again
(run r30). Every other check of both configurations passed.

make g1500-checks first failed at the top's scan chain check: the placed
top has a hop of 8 slew buffers from u_collector.llr_data[48] to
u_snapshot_cdc.snap_collision[29], and the check followed at most 8
repeaters a hop, so it gave the chain as ending at net _00929_, while the
stitch had traced all 918 flops. The check now follows up to 32 (commit
5018c45), and every own check passed. The figures are given in the
following excerpt.

.. code-block:: text

   PASS  tile load            worst 23.05 fF (wire 22.40 fF) at u_tile[0]/llr_data[73], net _02184_, budget 25 fF
   PASS  setup                worst 15.1 ps                               (flat, func, SS)
   PASS  hold                 worst 8.9 ps                                (flat, func, FF)
   PASS  boundary inputs      tile side 9.3 ps, top side 47.0 ps, budget 450 ps
   PASS  boundary outputs     tile side 18.1 ps, top side 67.1 ps, budget 535 ps
   FIGURE loop_slack_worst_ps 21.5
   FIGURE level_skew_ps_SS -11.6
   FIGURE level_skew_ps_FF 8.0
   PASS  block VDD  worst tile cell 8.294 mV (1.185%) in u_tile[8], at most 3.0%
   PASS  block VSS  worst tile cell 8.467 mV (1.210%) in u_tile[9], at most 3.0%
   PASS  abstract               LEF byte for byte (sha256)
   PASS: boundary of bcjr_top, 0 item(s) differ or are missing

5 Release 1.2
=============

The tile's constraints changed in text for 705 ps as well, so make views
equiv eco rebuilt release 1.2's tile and top and the ECO top in the working
build. Their routed DEFs equal run r28's byte for byte (tile a6d697e7...,
top 8e1d5c78..., ECO layout ed88c0b9...).
