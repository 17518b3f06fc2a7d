.. ---------------------------------------------------------------
.. r31_release_1_5.rst  whole sign-off of release 1.5, the hand-off package
.. ---------------------------------------------------------------

=====================================================================
Run r31: whole sign-off of release 1.5, the hand-off package
=====================================================================

1 Run
=====

One make signoff ran in a clean clone of commit b400628, with the locked
files beside the clone, with SIGNOFF_ARGS="-j 6" and without --record, so
that the record check compared every figure with runs/signoff.csv. It
took 2 hours 55 minutes 33 seconds and exited 0. make release ran
signoff run --release for each configuration, each with its own --out,
beside the whole run once that configuration's whole run had ended.
signoff lock in the clone gave LOCK PASS, and signoff/pending is empty.

.. code-block:: sh

   make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 6"
   make release-NAME

The routed DEFs of all five configurations are byte for byte those of run
r30 (sha256 a6d697e7... for release 1.2's tile, 8e1d5c78... for its top,
ed88c0b9... for the ECO top, 418e71eb... and c5499f97... for the grade's
tile and top). No layout changed. The views' GDS and SPEF now carry no
write dates, so their bytes differ from run r30's in the dates alone.
sha256sum -c on both committed manifests in the clone, after the run,
gave 16 of 16 files OK each, the routed netlists, GDS and SPEF of the run
included.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS bcjr_top: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS bcjr_top_eco: 33 passed; not applicable: antenna
   SIGNOFF PASS bcjr_tile_g1500: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS bcjr_top_g1500: 32 passed; not applicable: frozen, antenna

The release runs gave the same five lines. Against run r30, rebuilt and
faults pass at every configuration, goals at the tiles, and record
everywhere, where run r30 wrote the figures with --record. The lines of the
new checks in the whole run, in the order of the configurations above:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 9 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  faults       9 of 9 items passed, 259 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  faults       7 of 7 items passed, 263 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 21 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  faults       10 of 10 items passed, 278 s

Each fault's item in report.json names the message that caught it, for
example at bcjr_top_g1500:

.. code-block:: text

   boundary_pin_moved        the command exited with 2 and printed '1 moved, first llr_valid'
   block_drop_strap_current  the command exited with 2 and printed 'leaves the pin sites against'
   loop_slack_late_clock     the command exited with 2 and printed 'FAIL  u_tile[0] forward'
   flat_timing_llr_load      the command exited with 2 and printed 'FAIL  boundary outputs'

The checks that stay not applicable, with the reasons of the reports:
frozen ("the configuration freezes nothing") at all but the ECO top,
macros ("the layout holds no macro") and levels ("no macro is a hardened
block with a gds and no netlist") at both tiles, and antenna ("the kit has
no antenna rules") at all five.

3 Own checks
============

The own checks of release 1.2, of the ECO top and of the grade ran as in
run r30 and gave 81 check summaries, none with a failure, with run r30's
figures (flat func setup +32.3 ps and loops +36.5 ps in release 1.2, flat
func setup +15.1 ps and loops +21.5 ps in the grade, flat utilization
69.58% and 72.20%).

make power-checks then gave the power at every corner and the busiest-cycle
drop of both grades.

The power at every corner (make corner-power, in
build/power_runs/corners) is given in the following table, as
corner_table.py wrote it.

.. code-block:: text

   Level  Grade Corner  Total mW  Leakage mW
   tile   1.3   SS         4.361      0.2028
   top    1.3   SS         4.981      0.1093
   block  1.3   SS        57.314      2.5435
   tile   1.3   TT         4.983      0.0296
   top    1.3   TT         6.060      0.0153
   block  1.3   TT        65.852      0.3701
   tile   1.3   FF         6.560      0.0186
   top    1.3   FF         7.823      0.0095
   block  1.3   FF        86.547      0.2327
   tile   1500  SS         4.939      0.2802
   top    1500  SS         5.626      0.1279
   block  1500  SS        64.893      3.4908
   tile   1500  TT         5.586      0.0409
   top    1500  TT         6.825      0.0189
   block  1500  TT        73.855      0.5095
   tile   1500  FF         7.350      0.0255
   top    1500  FF         8.825      0.0120
   block  1500  FF        97.020      0.3180

The busiest-cycle search chose the cycles of the integration notes
(section 13.2): the tile's cycle 2211 and the top's 2507 in release 1.3
(1.502 and 1.246 times the workload), the tile's 1103 and the top's 3397 in
the grade (1.486 and 1.252). The committed one-cycle configurations hold
those windows, which the check confirms. Lines of make busiest-drop in the
grade's sub-make:

.. code-block:: text

   PASS  tiles at the top  8.5482 mW each, at least 8.5481 mW (u_tile[0] 8.3007 mW at its busiest cycle)
   PASS  tile VDD at its busiest cycle  0.5426% (at most 1.0%)
   PASS  top VDD at its busiest cycle  1.8227% (at most 2.0%)
   PASS  tile VSS at its busiest cycle  0.5117% (at most 1.0%)
   PASS  top VSS at its busiest cycle  1.5940% (at most 2.0%)
   PASS  block drop check  10 passed, 0 failed
   FIGURE block_busiest_drop_pct_VSS_g1500 1.3935
   FIGURE tile_local_drop_pct_VDD_g1500 0.7069
   PASS  local block drop check  10 passed, 0 failed
   FIGURE block_local_drop_pct_VSS_g1500 1.9044
   20 passed, 0 failed

Release 1.3's check gave 20 passed, 0 failed, with the tile at 0.5619% and
0.5300%, the top at 1.4616% and 1.6486%, the block at 1.1980% and 1.2307%
and, at the tile's local cycle, the tile at 0.6044% and the block at
1.8506% (VDD and VSS). make busiest-drop-test rejected its five bad inputs
at both grades, each with its own message. The log holds 83 check
summaries with these two, none with a failure.

4 CI
====

.ci/run with an empty HOME in a clean clone of commit b400628, with the
locked files beside the clone, exited 0 in 15 minutes 21 seconds, beside
this run's sign-off runs. On commit 71a3368, which adds this run's records,
it exited 0 in 15 minutes 43 seconds alone on the machine, and its lock
checks passed at bcjr_top (3 items), bcjr_tile (3) and bcjr_top_eco (2).
