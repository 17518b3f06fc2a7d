===========================
Murdochite-BCJR run records
===========================

1 Runs
======

Every run that reached a stage worth recording is listed in the following
table, newest last. Slack is at SS with 5% derates and 21 ps of setup
uncertainty, hold at FF. The commit is the one whose scripts and RTL the run
used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - tile
     - c51b4fe
     - synthesis
     - -22.5 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,029.3
   * - r01
     - top
     - c51b4fe
     - synthesis
     - 0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 500.8
   * - r02
     - tile
     - c51b4fe
     - detailed placement, 49.248 x 79.92 um
     - -41.5
     - -162.5
     - not run
     - not run
     - not run
     - 2,301
   * - r03
     - tile
     - 04fbe44
     - GDS, 41.472 x 66.42 um
     - +24.1
     - 0
     - +8.4
     - 0
     - 0
     - 2,398.3
   * - r04
     - top
     - 04fbe44
     - detailed placement, 289.008 x 144.84 um
     - -53.4
     - -281
     - -7.8 (SS, before the tree)
     - not run
     - not run
     - 793
   * - r05
     - top
     - 33f4c63
     - GDS and views
     - +51.7
     - 0
     - +9.8
     - 0
     - 0
     - 863.9
   * - r06
     - both
     - 9925abd, 79c921d
     - sign-off, whole
     - tile +21.4
     - 0
     - tile +8.5
     - 0
     - 0
     - tile 2,401.7
   * - r08
     - tile
     - 811bbd3
     - GDS and views, revised grid
     - +16.2
     - 0
     - +10.2
     - 0
     - 0
     - 2,392.2
   * - r08
     - top
     - 811bbd3
     - GDS and views, revised grid
     - +58.0
     - 0
     - +9.5
     - 0
     - 0
     - 834.9
   * - r09
     - tile
     - 811bbd3
     - sign-off, whole, from a clean checkout
     - +25.5
     - 0
     - +10.0
     - 0
     - 0
     - 2,392.2
   * - r09
     - top
     - 811bbd3
     - sign-off, whole, from a clean checkout
     - +65.7
     - 0
     - +8.8
     - 0
     - 0
     - 834.9
   * - r10
     - tile
     - 58acab8
     - sign-off, whole, release 1.0 under the new shares
     - +25.5
     - 0
     - +10.0
     - 0
     - 0
     - 2,392.2
   * - r10
     - top
     - 58acab8
     - sign-off, whole, release 1.0 under the new shares
     - +65.7
     - 0
     - +8.8
     - 0
     - 0
     - 834.9
   * - r13
     - tile
     - 9b83a65
     - sign-off, whole, from a clean checkout, release 1.1
     - +25.5
     - 0
     - +10.0
     - 0
     - 0
     - 2,392.2
   * - r13
     - top
     - 9b83a65
     - sign-off, whole, from a clean checkout, release 1.1
     - +85.9
     - 0
     - +9.3
     - 0
     - 0
     - 851.9
   * - r14
     - tile
     - 154a199
     - sign-off, whole, from a clean checkout, release 1.1 again
     - +25.5
     - 0
     - +10.0
     - 0
     - 0
     - 2,392.2
   * - r14
     - top
     - 154a199
     - sign-off, whole, from a clean checkout, release 1.1 again
     - +85.9
     - 0
     - +9.3
     - 0
     - 0
     - 851.9
   * - r15
     - top
     - ac155ad
     - global route, stopped with 3 edges over
     - +55.7
     - 0
     - +9.9
     - 3
     - not run
     - 903.2
   * - r16
     - tile
     - 57610aa
     - sign-off, whole, the gated design
     - +27.4
     - 0
     - +9.0
     - 0
     - 0
     - 1,975.9
   * - r16
     - top
     - 57610aa
     - sign-off, whole, the gated design
     - +73.2
     - 0
     - +8.7
     - 0
     - 0
     - 938.6
   * - r17
     - tile
     - e55ad06
     - sign-off, whole, from a clean checkout, release 1.2
     - +27.4
     - 0
     - +9.0
     - 0
     - 0
     - 1,975.9
   * - r17
     - top
     - e55ad06
     - sign-off, whole, from a clean checkout, release 1.2
     - +73.2
     - 0
     - +8.7
     - 0
     - 0
     - 938.6
   * - r18
     - tile
     - c985b9c
     - sign-off, whole, from a clean checkout, new outline
     - +29.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,975.6
   * - r18
     - top
     - c985b9c
     - sign-off, whole, from a clean checkout, new outline
     - +60.3
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r19
     - tile
     - 9caffb6
     - sign-off, whole, from a clean checkout, release 1.2
     - +29.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,975.6
   * - r19
     - top
     - 9caffb6
     - sign-off, whole, from a clean checkout, release 1.2
     - +70.7
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r22
     - tile
     - 13343ba
     - sign-off, whole, in a working tree, release 1.2's tile under release 1.3
     - +29.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,975.6
   * - r22
     - top (ECO)
     - 13343ba
     - metal revision ECO on the routed 1.2 top, sign-off, whole, with --record
     - +70.7
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r23
     - tile
     - 0755f48
     - sign-off, whole, from a clean checkout, release 1.3
     - +29.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,975.6
   * - r23
     - top
     - 0755f48
     - sign-off, whole, from a clean checkout, release 1.2's top
     - +70.7
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r23
     - top (ECO)
     - 0755f48
     - sign-off, whole, from a clean checkout, release 1.3
     - +70.7
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r24
     - tile
     - f242f05
     - sign-off, whole, from a clean checkout, release 1.3 again
     - +29.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,975.6
   * - r24
     - top
     - f242f05
     - sign-off, whole, from a clean checkout, release 1.2's top again
     - +70.7
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r24
     - top (ECO)
     - f242f05
     - sign-off, whole, from a clean checkout, release 1.3 again
     - +70.7
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r25
     - tile, grade 1500
     - 93fcb87
     - GDS, routed alone at 666 ps
     - +7.2 (flow)
     - 0
     - +7.8 (flow)
     - 0
     - 0
     - 2,031.4
   * - r25
     - top, grade 1500
     - 93fcb87
     - GDS at 666 ps
     - +46.0 (flow)
     - 0
     - +9.5 (flow)
     - 0
     - 0
     - 953.5
   * - r26
     - top, grade 1500
     - 93fcb87 and trials
     - global route, tile split 440 and 536 ps
     - +56.2 (flow)
     - 0
     - +10.0 (flow)
     - 4 to 16 edges
     - not run
     - 902.6
   * - r27
     - tile, grade 1500
     - 6737784
     - sign-off, whole, working build
     - +15.4
     - 0
     - +7.8
     - 0
     - 0
     - 2,031.4
   * - r27
     - top, grade 1500
     - 23216c1
     - GDS, top synthesized at 705 ps, 0.10 held back
     - +44.2 (flow)
     - 0
     - +9.3 (flow)
     - 0
     - 0
     - 945.5
   * - r28
     - tile
     - 23216c1
     - sign-off, whole, from a clean checkout
     - +29.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,975.6
   * - r28
     - top
     - 23216c1
     - sign-off, whole, from a clean checkout
     - +70.7
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r28
     - ECO top
     - 23216c1
     - sign-off, whole, from a clean checkout
     - +70.7
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r28
     - tile, grade 1500
     - 23216c1, cdc97c4
     - sign-off, whole, from a clean checkout, OPEN
     - +15.4
     - 0
     - +7.8
     - 0
     - 0
     - 2,031.4
   * - r28
     - top, grade 1500
     - 23216c1
     - sign-off, whole, from a clean checkout, OPEN
     - +55.5
     - 0
     - +9.0
     - 0
     - 0
     - 945.5
   * - r29
     - tile, grade 1500
     - 1c31474
     - GDS, 25 fF outputs, output delay 555 ps
     - -11.1 (flow)
     - -545.9 (flow)
     - +7.8 (flow)
     - 0
     - 0
     - 2,067.0
   * - r29
     - tile, grade 1500
     - 24f50a9
     - sign-off, whole, working build, 25 fF, 535 ps
     - +8.2
     - 0
     - +8.9
     - 0
     - 0
     - 2,052.5
   * - r29
     - top, grade 1500
     - 1c31474 and trials
     - global route, 0.05 held back or density 0.45
     - not read
     - not read
     - not read
     - 2 to 7 edges
     - not run
     - not read
   * - r29
     - top, grade 1500
     - 24f50a9
     - sign-off, whole, working build, density 0.50
     - +78.2
     - 0
     - +9.3
     - 0
     - 0
     - 983.6
   * - r30
     - tile
     - 89c40be
     - sign-off, whole, from a clean checkout
     - +29.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,975.6
   * - r30
     - top
     - 89c40be
     - sign-off, whole, from a clean checkout
     - +70.7
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r30
     - ECO top
     - 89c40be
     - sign-off, whole, from a clean checkout
     - +70.7
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r30
     - tile, grade 1500
     - 89c40be
     - sign-off, whole, from a clean checkout
     - +8.2
     - 0
     - +8.9
     - 0
     - 0
     - 2,052.5
   * - r30
     - top, grade 1500
     - 89c40be
     - sign-off, whole, from a clean checkout
     - +78.2
     - 0
     - +9.3
     - 0
     - 0
     - 983.6
   * - r31
     - tile
     - b400628
     - sign-off, whole, from a clean checkout
     - +29.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,975.6
   * - r31
     - top
     - b400628
     - sign-off, whole, from a clean checkout
     - +70.7
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r31
     - ECO top
     - b400628
     - sign-off, whole, from a clean checkout
     - +70.7
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r31
     - tile, grade 1500
     - b400628
     - sign-off, whole, from a clean checkout
     - +8.2
     - 0
     - +8.9
     - 0
     - 0
     - 2,052.5
   * - r31
     - top, grade 1500
     - b400628
     - sign-off, whole, from a clean checkout
     - +78.2
     - 0
     - +9.3
     - 0
     - 0
     - 983.6
   * - r32
     - tile
     - 84fbe62
     - sign-off, whole, from a clean checkout
     - +29.8
     - 0
     - +8.0
     - 0
     - 0
     - 1,975.6
   * - r32
     - top
     - 84fbe62
     - sign-off, whole, from a clean checkout
     - +70.7
     - 0
     - +9.3
     - 0
     - 0
     - 933.0
   * - r32
     - top at 1.418 GHz (bcjr_top_eco), laid out again
     - 4857ed3
     - sign-off, whole, from a clean checkout
     - +69.9
     - 0
     - +8.7
     - 0
     - 0
     - 953.4
   * - r32
     - tile, grade 1500
     - 84fbe62
     - sign-off, whole, from a clean checkout
     - +8.2
     - 0
     - +8.9
     - 0
     - 0
     - 2,052.5
   * - r32
     - top, grade 1500, laid out again
     - 4857ed3
     - sign-off, whole, from a clean checkout
     - +62.1
     - 0
     - +8.8
     - 0
     - 0
     - 922.7

2 Records
=========

The records of the runs that decided something are the following.

* r01 Trial synthesis of both levels
* r03 Tile outline and the tile routed alone (with r02)
* r04 Top placement
* r05 Top routed on the tile's views
* r06 Whole sign-off at both levels
* r07 Where the static drop of r06 lies
* r08 Grid designs at both levels
* r09 Whole sign-off of the revised grid, release 1.0
* r10 Whole sign-off of release 1.0 under the new shares
* r11 Timing views bounded by the layout
* r12 Top clock tree on delay trunks
* r13 Whole sign-off of release 1.1
* r15 Top layout on the clock-gated tile
* r16 Whole sign-off of the clock-gated design
* r17 Whole sign-off of release 1.2
* r18 Release 1.2 in an outline at 68% flat
* r19 Whole sign-off of release 1.2 in its own outline
* r20 Unit comparison bench, release 1.1 and the ECO against release 1.2
* r21 Power of a disabled engine
* r22 Metal revision ECO of the top
* r23 Whole sign-off of release 1.3 from a clean clone
* r24 Whole sign-off of release 1.3 again, from a clean clone of f242f05
* r25 Speed grade 1500, first build at 666 ps
* r26 Speed grade 1500, a new tile budget split
* r27 Speed grade 1500, first sign-off and the abstract
* r28 Whole sign-off of both grades, release 1.4
* r29 Speed grade 1500, the tile at its output load
* r30 Whole sign-off of both grades, release 1.4 signed off
* r31 Whole sign-off of release 1.5, the hand-off package
* r32 Whole sign-off of release 1.6, the reset crossings mended
* Trial of the hand-off views (views_trial)
* Mutant survivors and their tests (mutants)
* Block drop at the tile cells, whole sign-off of 58acab8 (block_drop)
* Release 1.1 power breakdown (power_breakdown)

The loop-slack table (Loop slack of the recursion engines) is generated by
the flat timing script from the netlists and parasitics of the last whole
sign-off run.

CI's own run, make test in a clean clone of commit 9925abd, took 4 minutes
42 seconds, against its aim of 30 minutes (review finding R13). With coverage
and mutants at both levels (commit 36d005e) it took 10 minutes 49 seconds and
exited 0. On commit 811bbd3, with the revised grid, it took 12 minutes 23
seconds and exited 0. On commit 04c7402, with the trunked top and the
bounded views, it took 11 minutes 56 seconds and exited 0. On commit e55ad06,
release 1.2's first build in release 1.1's outline, .ci/run took 10 minutes 17 seconds in a clean clone
with an empty HOME and exited 0, and on commit fc3df5d, with release 1.2's
records, 10 minutes 45 seconds. On commit 0b2b18a, release 1.2 in its own
outline with its records, it took 10 minutes 34 seconds and exited 0. On commit 38b7b60, with the
metal revision ECO, its early checks, bench and equivalence added, it took 11
minutes 24 seconds and exited 0, and the ECO's DEF in that clean clone was
byte for byte the one of run r22. On commit 45aafc4, whose make test is
that of 38b7b60, it took 14 minutes 30 seconds alone on the machine and
exited 0; its steps each took a quarter or so longer than on 38b7b60 (the
top's mutants check 365 s against 285 s, the tile's 150 s against 122 s),
which is the machine's speed on that day, not a change of the test. On
commit 479924b, whose make test is again that of 38b7b60, it took 13 minutes
47 seconds and exited 0, and on commit 215148b, the same test, 11 minutes 13
seconds alone on the machine, exit 0. On commit f242f05 it took 14 minutes 34 seconds and
exited 0, beside the release runs of run r24, so not alone on the machine,
and on commit bb6cfb2, the same test, 14 minutes 14 seconds alone on the
machine, exit 0 (the same test that took 11 minutes 13 seconds on
215148b; the machine's speed varies from day to day, as on 45aafc4). On commit 23216c1, with the
grade's flow beside release 1.2's, .ci/run failed at the flat utilization
check, which could not parse the pending list's new rows, and on commit
059032f, which mended it, it exited 0 in 23 minutes 34 seconds beside two
sign-off runs. On commit
271f44b, the same test, it exited 0 in 19 minutes 44 seconds alone on the
machine. On commit a6496b8, with the grade's new tile budget, top density
and extra bench, it exited 0 in 15 minutes 24 seconds beside the sign-off
runs of run r30, with its lock checks passing, and on commit a632fe8, the
same test with run r30's records, in 13 minutes 44 seconds alone on the
machine, exit 0. On commit b400628, with the test checks split into targets
of their own and the busiest-cycle rules included, it exited 0 in 15
minutes 21 seconds beside the sign-off runs of run r31, and on commit
71a3368, the same test with run r31's records, in 15 minutes 43 seconds
alone on the machine, exit 0, with its lock checks passing.
