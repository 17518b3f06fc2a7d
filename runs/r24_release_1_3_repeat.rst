======================================================================
r24 Whole sign-off of release 1.3 again, from a clean clone of f242f05
======================================================================

1 Run
=====

Run r23 was made on commit 0755f48. The commits after it changed the
documents, the run records and one line of the Makefile: from commit
45aafc4, make eco-checks also runs the scan shift and four-state
simulations of the ECO netlist with the tile's. Run r23 ran those two
simulations by hand on its build. This run repeats the whole sign-off on the
commit that carries that line, so that one `make signoff` of the present
tree has run every step that the README gives.

One make signoff ran in a clean clone of commit f242f05, with the locked
limits beside the clone as a new user has them, with
SIGNOFF_ARGS="-j 6 --record". It took 69 minutes 30 seconds and exited 0.
signoff run --release then ran on the same build for each configuration,
each with its own --out, one after another.

.. code-block:: sh

   make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 6 --record"
   signoff run signoff/bcjr_tile.toml --release -j 6 --out build/release/bcjr_tile
   signoff run signoff/bcjr_top.toml --release -j 6 --out build/release/bcjr_top
   signoff run signoff/bcjr_top_eco.toml --release -j 6 --out build/release/bcjr_top_eco

The record changed nothing in the committed tree: after the run, git status
in the clone was empty. The routed DEFs of the tile, the 1.2 top and the
ECO top are byte for byte those of run r23 (sha256 a6d697e7..., 8e1d5c78...
and ed88c0b9...). The GDS files differ from r23's as files (their headers
carry the time they were written). KLayout's layout comparison
(db.LayoutDiff, in a few lines of Python run by hand, not kept in the tree)
found each of the three equal in content to r23's: 195 cells in the tile's,
254 in each top's. The same comparison of this run's 1.2 top against r23's
ECO top was seen to report them different.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bcjr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bcjr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   bcjr_tile     PASS  lock         3 of 3 items passed, 0 s
   bcjr_top      PASS  lock         3 of 3 items passed, 0 s
   bcjr_top_eco  PASS  lock         2 of 2 items passed, 0 s
   bcjr_top_eco  PASS  frozen       21 of 21 items passed, 35 s
   bcjr_top_eco  PASS  goals        8 of 8 items passed, 0 s
   bcjr_tile     figures: ... power_mw=4.9827 period_ns=0.705 setup_slack_ns=0.029783 hold_slack_ns=0.007973
   bcjr_top      figures: ... die_area_um2=36892 ... power_mw=65.852 period_ns=0.705 setup_slack_ns=0.070684 hold_slack_ns=0.00931
   bcjr_top_eco  figures: ... synth_cells=3813 die_area_um2=36892 ... power_mw=65.852 period_ns=0.705
                 setup_slack_ns=0.070684 hold_slack_ns=0.00931

Every figure equals run r23's. The mutants check left the survivors of run
r23: tile 25, 96, 97 and 98, and top and ECO top 14, 24, 30, 99 and 103
(Mutant survivors and their tests).

3 Own checks
============

make signoff ran the own checks of both levels and then make eco-checks.
The log holds 46 check summaries and none has a failure: run r23's 44, and
the scan shift and four-state simulations of the ECO netlist, which make
eco-checks now runs itself. Lines from the log:

.. code-block:: text

   PASS  flat utilization  69.58 %, at least 68 %
   FIGURE flat_setup_slack_ns_func_SS 0.0323
   FIGURE flat_hold_slack_ns_func_FF 0.0080
   FIGURE flat_llr_return_slack_ns_func_SS 0.0710
   FIGURE loop_slack_worst_ps 36.5
   FIGURE level_skew_ps_SS 5.9
   FIGURE level_skew_ps_FF 9.6
   PASS  block VDD  worst tile cell 7.718 mV (1.103%) in u_tile[8], at most 3.0%
   PASS  block VSS  worst tile cell 7.855 mV (1.122%) in u_tile[9], at most 3.0%
   PASS  flat utilization  69.82 %, at least 68 %                 (ECO top)
   PASS  port budgets  FF slacks in build/checks/eco_views/budgets_FF.ports
   PASS  structure          285 ports, 6710 cells, 7919 nets, equal; cells without a signal pin: 1081 in the view, 0 signed off
   PASS: boundary of bcjr_top, 0 item(s) differ or are missing
   scan shift, top netlist build/eco/final.v with tile netlist build/tile/final.v
   flops on chains  36023 of 36023  pass
   four states, top netlist build/eco/final.v with tile netlist build/tile/final.v
   apb_prdata known, 0 when idle       27 of 27 apb_clk cycles  pass

4 Release runs
==============

signoff run --release ran after the whole run on the same build, in the
same clone (commit f242f05), one configuration at a time, each with its own
--out. All three passed, with the lock and record checks among the passed:

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS bcjr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bcjr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   bcjr_tile     PASS  lock         3 of 3 items passed, 0 s
   bcjr_tile     PASS  record       20 of 20 items passed, 0 s
   bcjr_top      PASS  lock         3 of 3 items passed, 0 s
   bcjr_top      PASS  record       21 of 21 items passed, 0 s
   bcjr_top_eco  PASS  lock         2 of 2 items passed, 0 s
   bcjr_top_eco  PASS  frozen       21 of 21 items passed, 55 s
   bcjr_top_eco  PASS  goals        8 of 8 items passed, 0 s
   bcjr_top_eco  PASS  record       21 of 21 items passed, 0 s

They took 532 s, 1,251 s and 1,364 s. At the release bars, which leave
the second bench out, the top and the ECO top also left mutant 110, as in
runs r19 and r23 (Mutant survivors and their tests).

5 CI
====

While the release runs ran, .ci/run ran in another clean clone of commit
f242f05, with an empty HOME, and exited 0 in 14 minutes 34 seconds. The
machine ran the release runs at the same time, so that time is not CI's own.

6 What was not run
==================

- make power-breakdown, make picture and make compare were not run on this
  build. The pictures are those of runs r19 and r22. This build repeats
  their layouts byte for byte in the DEF.
- The port budgets of the 1.2 top's views were not timed again. The
  integration notes give them from run r19 (section 2). make eco-checks
  timed the ECO top's.
