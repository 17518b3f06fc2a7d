.. ---------------------------------------------------------------
.. r28_release_1_4.rst  whole sign-off of both grades, release 1.4
.. ---------------------------------------------------------------

==========================================================
Run r28: whole sign-off of both grades, release 1.4
==========================================================

1 Run
=====

One make signoff ran in a clean clone of commit 23216c1, with the locked
limits beside the clone, with SIGNOFF_ARGS="-j 6 --record". While its
sign-off runs ran, CI on the same commit found that the flat utilization
check could not parse the pending list's rows, whose reasons hold quotes,
and commit 059032f mended that script alone. The clone was moved to
059032f (a fast-forward that changed checks/flat_utilization.tcl only)
before make reached the own checks, so every check ran from 059032f and
every sign-off run from configurations and constraints equal in both
commits. make signoff took 131 minutes 36 seconds and exited 0.

signoff run --release ran on the same build for each configuration, each
with its own --out, beside the whole run where the machine allowed.

.. code-block:: sh

   make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 6 --record"
   signoff run signoff/NAME.toml --release -j 4 --out build/release/NAME

The routed DEFs of release 1.2's tile and top and of the ECO top are byte
for byte those of run r24, and the grade's tile and top are byte for byte
those of the working build of run r27 (sha256 e9500747... and
1f89460b...).

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bcjr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bcjr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN bcjr_tile_g1500 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN bcjr_top_g1500 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
   bcjr_tile        figures: ... power_mw=4.9827 period_ns=0.705 setup_slack_ns=0.029783 hold_slack_ns=0.007973
   bcjr_top         figures: ... power_mw=65.852 period_ns=0.705 setup_slack_ns=0.070684 hold_slack_ns=0.00931
   bcjr_top_eco     figures: ... power_mw=65.852 period_ns=0.705 setup_slack_ns=0.070684 hold_slack_ns=0.00931
   bcjr_tile_g1500  figures: ... power_mw=5.5508 period_ns=0.666 setup_slack_ns=0.015379 hold_slack_ns=0.007767
   bcjr_top_g1500   figures: ... power_mw=73.126 period_ns=0.666 setup_slack_ns=0.055539 hold_slack_ns=0.009034
   bcjr_tile_g1500  OPEN  bench        12 of 13 items passed
                    fail run/test=reset_phase: BENCH FAIL: bench cannot predict: clock periods never
                    return to the same phase, the first open cycle cannot be found [open: ...]

The two grade configurations end SIGNOFF OPEN. Every item that fails lies
under a row of signoff/pending, and every one comes from the bench's
reset_phase test, which stops itself at 666 ps (Murdochite-BCJR
specification, section 12.4). In the top's coverage check the extra bench
bcjr_phase_tb ran reset_phase at 666 ps and passed. In the tile's it failed
to build, because its file list lacked the rest of the RTL that the tile's
own bench carries, and the coverage row hid that. Commit cdc97c4 gave it
those files, and the grade tile's whole run and release run were made again
on the same build at that commit, each with its own --out. The whole run
ended SIGNOFF OPEN with 23 passed (the record check now compared, and
passed), the extra bench passed reset_phase at 666 ps in the coverage
check, and the release run failed on bench, coverage, mutants and gatesim
alone, as before (10 minutes 56 seconds and 9 minutes 58 seconds).

3 Own checks
============

make signoff ran the own checks of release 1.2, make eco-checks and make
g1500-checks. The log holds 81 check summaries, none with a failure, and
no FAIL line. Lines from release 1.2's checks:

.. code-block:: text

   PASS  flat utilization   69.58 %, at least 68.0 %
   PASS  flat utilization  69.58 %, at least 68 %
   FIGURE flat_setup_slack_ns_func_SS 0.0323
   FIGURE loop_slack_worst_ps 36.5
   FIGURE level_skew_ps_SS 5.9
   FIGURE level_skew_ps_FF 9.6
   PASS  block VDD  worst tile cell 7.718 mV (1.103%) in u_tile[8], at most 3.0%
   PASS  block VSS  worst tile cell 7.855 mV (1.122%) in u_tile[9], at most 3.0%

Lines from make g1500-checks, in the grade's sub-make at 0.666 ns (the
boundary lines at SS):

.. code-block:: text

   flops on chains  36023 of 36023  pass
   PASS  flat utilization   71.48 %, at least 68.0 %
   PASS  flat utilization  71.48 %, at least 68 %
   FIGURE slvt_pct_tile 18.07
   FIGURE slvt_pct_top 20.42
   FIGURE flat_setup_slack_ns_func_SS 0.0190
   PASS  boundary inputs      tile side 16.9 ps, top side 40.2 ps, budget 450 ps
   PASS  boundary outputs     tile side 2.7 ps, top side 47.9 ps, budget 555 ps
   FIGURE flat_hold_slack_ns_func_FF 0.0090
   FIGURE loop_slack_worst_ps 21.0
   FIGURE level_skew_ps_SS -4.5
   FIGURE level_skew_ps_FF 7.7
   PASS  block VDD  worst tile cell 8.321 mV (1.189%) in u_tile[8], at most 3.0%
   PASS  block VSS  worst tile cell 8.378 mV (1.197%) in u_tile[9], at most 3.0%
   PASS  period             core_clk 666 ps, apb_clk 10000 ps in func mode, core_clk expected at 666 ps
   PASS  abstract               LEF byte for byte (sha256)
   PASS: boundary of bcjr_top, 0 item(s) differ or are missing

4 Release runs
==============

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   bcjr_tile        PASS  lock         3 of 3 items passed, 0 s
   bcjr_tile        PASS  record       20 of 20 items passed, 0 s
   bcjr_tile        14m36.394s
   SIGNOFF PASS bcjr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   bcjr_top         PASS  lock         3 of 3 items passed, 0 s
   bcjr_top         PASS  goals        3 of 3 items passed, 0 s
   bcjr_top         PASS  record       21 of 21 items passed, 0 s
   bcjr_top         28m32.305s
   SIGNOFF PASS bcjr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   bcjr_top_eco     PASS  lock         2 of 2 items passed, 0 s
   bcjr_top_eco     PASS  frozen       21 of 21 items passed, 40 s
   bcjr_top_eco     PASS  goals        8 of 8 items passed, 0 s
   bcjr_top_eco     PASS  record       21 of 21 items passed, 0 s
   bcjr_top_eco     29m37.273s
   SIGNOFF FAIL bcjr_tile_g1500 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   bcjr_tile_g1500  PASS  lock         3 of 3 items passed, 0 s
   bcjr_tile_g1500  PASS  record       20 of 20 items passed, 0 s
   bcjr_tile_g1500  12m2.879s
   SIGNOFF FAIL bcjr_top_g1500 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults
   bcjr_top_g1500   PASS  lock         3 of 3 items passed, 0 s
   bcjr_top_g1500   PASS  goals        4 of 4 items passed, 0 s
   bcjr_top_g1500   PASS  record       21 of 21 items passed, 0 s
   bcjr_top_g1500   18m47.260s

At the release bars nothing may be open, so both grade configurations fail
there on the rows of signoff/pending, and on nothing else.

5 CI
====

.ci/run on commit 059032f, in a clean clone with an empty HOME, exited 0
in 23 minutes 34 seconds while two sign-off runs used the machine. It ran
the grade's flow through GDS at both levels beside release 1.2's, the
grade's flow gate, early checks and equivalence. On commit 23216c1 it had
failed at the flat utilization check (section 1). On commit 271f44b, which
adds this run's records, it exited 0 in 19 minutes 44 seconds alone on the
machine.

6 What was not run
==================

- make power-breakdown and make picture were not run on this build. The
  grade's breakdown and pictures come from the working build, whose routed
  DEFs this run rebuilt byte for byte.
- The GDS files were not compared with earlier ones.
