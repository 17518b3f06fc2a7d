.. ---------------------------------------------------------------
.. r30_release_1_4_signed.rst  whole sign-off of both grades, release 1.4 signed off
.. ---------------------------------------------------------------

=====================================================================
Run r30: whole sign-off of both grades, release 1.4 signed off
=====================================================================

1 Run
=====

One make signoff ran in a clean clone of commit 89c40be, with the locked
files beside the clone, with SIGNOFF_ARGS="-j 6 --record". It took 114
minutes 9 seconds and exited 0. signoff run --release ran on the same build
for each configuration, each with its own --out, beside the whole run once
that configuration's whole run had ended. signoff lock in the clone gave
LOCK PASS (0 of 8 locked files missing or changed), and signoff/pending is
empty.

.. code-block:: sh

   make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 6 --record"
   signoff run signoff/NAME.toml --release -j 4 --out build/release/NAME

The routed DEFs of release 1.2's tile and top and of the ECO top are byte
for byte those of run r24 (sha256 a6d697e7..., 8e1d5c78... and
ed88c0b9...), and the grade's tile and top are byte for byte those of run
r29's working build (418e71eb... and c5499f97...). The grade top's LEF is
byte for byte release 1.2's.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bcjr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bcjr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bcjr_tile_g1500: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bcjr_top_g1500: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   bcjr_tile_g1500  figures: ... cell_area_um2=2052.5 power_mw=5.5858 period_ns=0.666 setup_slack_ns=0.00822 hold_slack_ns=0.008868
   bcjr_top_g1500   figures: ... cell_area_um2=983.64 power_mw=73.855 period_ns=0.666 setup_slack_ns=0.078177 hold_slack_ns=0.009299 max_delays_ns=0.666
   bcjr_top_g1500   PASS  bench        14 of 14 items passed
   bcjr_top_g1500   PASS  levels       1 of 1 items passed

Release 1.2's and the ECO top's figures equal run r28's. --record wrote the
grade's new figures into runs/signoff.csv (cell area, power, slacks and
wire length of both grade levels), so the record check is not applicable
in these runs and passed in the release runs.

The bench's reset_phase test ran from the locked bench at 666 ps and passed
at both grade configurations, as did the extra bench bcjr_offset_tb, which
reset on the sixteenth core_clk edge 3 ps before the apb_clk edge
(coverage logs). The grade's mutant survivors are release 1.2's: 25, 96,
97 and 98 at the tile, 14, 24, 30, 99 and 103 at the top.

3 Own checks
============

make signoff ran the own checks of release 1.2, make eco-checks and make
g1500-checks. The log holds 81 check summaries, none with a failure, and
no FAIL line. Lines from make g1500-checks, in the grade's sub-make at
0.666 ns (boundary lines at SS):

.. code-block:: text

   flops on chains  36023 of 36023  pass
   PASS  flat utilization   72.20 %, at least 68.0 %
   FIGURE slvt_pct_tile 18.37
   FIGURE slvt_pct_top 16.64
   FIGURE flat_setup_slack_ns_func_SS 0.0151
   PASS  boundary inputs      tile side 9.3 ps, top side 47.0 ps, budget 450 ps
   PASS  boundary outputs     tile side 18.1 ps, top side 67.1 ps, budget 535 ps
   FIGURE flat_hold_slack_ns_func_FF 0.0089
   FIGURE loop_slack_worst_ps 21.5
   FIGURE level_skew_ps_SS -11.6
   FIGURE level_skew_ps_FF 8.0
   PASS  block VDD  worst tile cell 8.294 mV (1.185%) in u_tile[8], at most 3.0%
   PASS  block VSS  worst tile cell 8.467 mV (1.210%) in u_tile[9], at most 3.0%
   PASS  tile load  worst 23.05 fF (wire 22.40 fF) at u_tile[0]/llr_data[73], net _02184_, budget 25 fF, 1116 outputs read
   PASS  abstract               LEF byte for byte (sha256)
   PASS: boundary of bcjr_top, 0 item(s) differ or are missing

Release 1.2's checks gave the figures of run r28 again (flat func setup
+32.3 ps, outputs tile side +20.9 ps and top side +36.2 ps, loops +36.5 ps,
level skew +5.9 and +9.6 ps, block drop 1.103% and 1.122%). The grade's
loop-slack table, runs/loop_slack_g1500.rst, was written again from this
run's netlists and parasitics (make loop-slack with LOOP_RUN=r30 in the
grade's sub-make).

4 Release runs
==============

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS bcjr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bcjr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bcjr_tile_g1500: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS bcjr_top_g1500: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5 CI
====

.ci/run with an empty HOME in a clean clone of commit a6496b8, whose make
test is that of 89c40be, with the locked files beside the clone, exited 0
in 15 minutes 24 seconds, beside this run's sign-off runs. Its lock checks
at bcjr_top, bcjr_tile and bcjr_top_eco passed (3 of 3 items each).
On commit a632fe8, which adds this run's records, it exited 0 in 13
minutes 44 seconds alone on the machine, with the same lock checks
passing.
