=====================================================
r23 Whole sign-off of release 1.3 from a clean clone
=====================================================

1 Run
=====

One make signoff ran in a clean clone of commit 0755f48, with the locked
limits beside the clone as a new user has them, with
SIGNOFF_ARGS="-j 6 --record", in 70 minutes 25 seconds, and exited 0. It
rebuilt both levels of release 1.2 from synthesis to GDS and their views,
proved each level's netlist equal to the RTL, applied the ECO's patches to a
copy of the RTL and bench under build/eco/source, synthesised that copy, ran
the metal revision ECO on the routed 1.2 top and wrote its views, and proved
the ECO netlist equal to the patched RTL. It then ran the whole sign-off of
the tile, the 1.2 top and the ECO top, in that order, the project's own
checks of both levels, flat timing, the block drop check and the views
trial of both levels, and make eco-checks on the ECO top. The record
changed no figure in runs/signoff.csv at any of the three configurations.
signoff run --release then ran on the same build for each configuration,
each with its own --out.

.. code-block:: sh

   make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 6 --record"
   signoff run signoff/bcjr_tile.toml --release -j 6 --out build/release/bcjr_tile
   signoff run signoff/bcjr_top.toml --release -j 6 --out build/release/bcjr_top
   signoff run signoff/bcjr_top_eco.toml --release -j 6 --out build/release/bcjr_top_eco

A first start of the same command in a clone without the locked limits
beside it was stopped by hand during the top's sign-off: its tile run
passed with the lock check not applicable, since no locked limits lay
beside the clone, which leaves the lock unchecked. The run above replaces
it.

The clone's layouts equal those of run r22: the 1.2 top's routed DEF and
the ECO's DEF are byte for byte those of the working-tree build of commit
13343ba, and so are the port budgets of the ECO top's views at SS and FF.

2 Verdicts
==========

The three configurations pass every check that applies in the whole run:

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bcjr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bcjr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable in a run with --record, which writes
the figures instead of comparing them (tile 18, top 19 and ECO top 19
figures), and left the committed file unchanged. Lines from the three
reports (the verdict lines of the log, and item texts of report.json):

.. code-block:: text

   bcjr_tile     PASS  lock         2 of 2 items passed, 0 s
   bcjr_tile     pass drop/VDD: 0.52871 % (at most 1), 3.7 mV at input411 (5.589, 0.81)
   bcjr_tile     pass drop/VSS: 0.46557 % (at most 1), 3.26 mV at clkbuf_leaf_1_core_clk (19.548, 35.1)
   bcjr_tile     figures: ... power_mw=4.9827 period_ns=0.705 setup_slack_ns=0.029783 hold_slack_ns=0.007973
   bcjr_top      pass drop/VDD: 0.96357 % (at most 2), 6.75 mV at output2357 (270.243, 77.76)
   bcjr_top      pass drop/VSS: 1.4394 % (at most 2), 10.1 mV at input2266 (0.243, 66.15)
   bcjr_top      figures: ... die_area_um2=36892 ... power_mw=65.852 period_ns=0.705 setup_slack_ns=0.070684
   bcjr_top_eco  PASS  frozen       21 of 21 items passed, 47 s
   bcjr_top_eco  PASS  goals        8 of 8 items passed, 0 s
   bcjr_top_eco  pass nets_rerouted: 8 (at most 8)
   bcjr_top_eco  pass drop/VDD: 0.96357 % (at most 2), 6.75 mV at output2357 (270.243, 77.76)
   bcjr_top_eco  pass drop/VSS: 1.4394 % (at most 2), 10.1 mV at input2266 (0.243, 66.15)
   bcjr_top_eco  figures: ... synth_cells=3813 die_area_um2=36892 ... cell_area_um2=932.97 ... power_mw=65.852
                 period_ns=0.705 setup_slack_ns=0.070684 hold_slack_ns=0.00931

The mutants check left the survivors of runs r19 and r22: tile 25, 96, 97
and 98, and top and ECO top 14, 24, 30, 99 and 103 (Mutant survivors and
their tests).

The release runs are given in section 4.

3 Own checks
============

make signoff ran the own checks of both levels and then make eco-checks,
and all passed (44 check summaries, none with a failure). Lines from its
log, the 1.2 top first:

.. code-block:: text

   PASS  flat utilization  69.58 %, at least 68 %
   FIGURE flat_setup_slack_ns_func_SS 0.0323
   FIGURE flat_hold_slack_ns_func_FF 0.0080
   FIGURE loop_slack_worst_ps 36.5
   FIGURE level_skew_ps_SS 5.9
   FIGURE level_skew_ps_FF 9.6
   PASS  block VDD  worst tile cell 7.718 mV (1.103%) in u_tile[8], at most 3.0%
   PASS  block VSS  worst tile cell 7.855 mV (1.122%) in u_tile[9], at most 3.0%

and for the ECO top, on its sign-off run with the tile's:

.. code-block:: text

   PASS  flat utilization  69.82 %, at least 68 %
   FIGURE flat_setup_slack_ns_func_SS 0.0323
   FIGURE flat_hold_slack_ns_func_FF 0.0080
   FIGURE flat_llr_return_slack_ns_func_SS 0.0710
   FIGURE flat_setup_slack_ns_shift_SS 0.1957
   FIGURE flat_hold_slack_ns_shift_FF 0.0093
   PASS  gating               924 gate enables, setup 173.5 ps, hold 168.7 ps
   FIGURE loop_slack_worst_ps 36.5
   FIGURE level_skew_ps_SS 5.9
   FIGURE level_skew_ps_FF 9.6
   FIGURE block_drop_pct_VDD 1.1026
   FIGURE block_drop_pct_VSS 1.1222
   PASS  port budgets  SS slacks in build/checks/eco_views/budgets_SS.ports
   PASS  port budgets  FF slacks in build/checks/eco_views/budgets_FF.ports
   bound_liberty: 279 ports, none with more than 2.0 ps of slack beyond the layout's
   PASS  structure          285 ports, 6710 cells, 7919 nets, equal; cells without a signal pin: 1081 in the view, 0 signed off
   PASS  same run           files differ, contents equal: 254 cells, 259616 shapes
   PASS  abstract               LEF byte for byte (sha256)
   PASS  pins FF                293 before, 293 after
         9 pin(s) within 0.01 fF, largest 0.0024 fF: apb_clk -0.0004, apb_paddr[2] -0.0007, ...
   PASS  netlist ports          21 before, 21 after
   PASS: boundary of bcjr_top, 0 item(s) differ or are missing

The views trial of the ECO top (make views-trial-eco, in make eco-checks
from commit 0755f48) passed every trial: the abstract, the timing view at
SS, TT and FF in its wrapper, the bound of each view against the ECO top's
sign-off layout at SS and FF, the netlist view against the sign-off
netlist and the layout view against the ECO's GDS. Its boundary against the
1.2 top's views is equal in the abstract, the bus types, every pin and its
direction, and the netlist ports; 9 pins at each corner (apb_clk,
apb_paddr[2] and [3], apb_pwdata[7], scan_en, scan_in[0] to [3]) changed
their capacitance by 0.0025 fF at most, which the rerouted nets near them
give by coupling.

The scan shift and four-state simulations of the ECO netlist with the
tile's were added to make eco-checks after this run (commit 45aafc4).
They were run once on this build with the same command, and
passed:

.. code-block:: text

   make scan-shift-top four-state-top SIM_TOP_NETLIST=build/eco/final.v SIM_BUILD=build/checks/eco_sims
   scan shift, top netlist build/eco/final.v with tile netlist /work/clean13/build/tile/final.v
   7 passed, 0 failed
   four states, top netlist build/eco/final.v with tile netlist /work/clean13/build/tile/final.v
   8 passed, 0 failed

4 Release runs
==============

signoff run --release ran after the whole run on the same build, in the
same clone (commit 0755f48), one configuration at a time, each with its own
--out. All three passed, with the lock and record checks among the passed:

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS bcjr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bcjr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   bcjr_tile     PASS  lock         3 of 3 items passed, 0 s
   bcjr_tile     PASS  record       20 of 20 items passed, 0 s
   bcjr_top      PASS  record       21 of 21 items passed, 0 s
   bcjr_top_eco  PASS  lock         2 of 2 items passed, 0 s
   bcjr_top_eco  PASS  frozen       21 of 21 items passed, 53 s
   bcjr_top_eco  PASS  goals        8 of 8 items passed, 0 s
   bcjr_top_eco  PASS  record       21 of 21 items passed, 0 s

They took 528 s, 1,251 s and 1,194 s. At the release bars, which leave the
second bench out, the top and the ECO top also left mutant 110, as in run
r19 (Mutant survivors and their tests).

While the top's release run ran, .ci/run ran in another clean clone of
commit 45aafc4 with an empty HOME and exited 0 in 916 s; the machine was
shared with the sign-off run, so that time is not CI's own (see the table
of runs for the time alone).

5 What was not run
==================

- make power-breakdown, make picture and make compare were not run on this
  build. The pictures are those of runs r19 and r22, whose layouts this
  build repeats byte for byte.
- The port budgets of the 1.2 top's views were not timed again on this
  build; the integration notes give them from run r19 (section 2). The
  ECO top's were timed by make eco-checks.
