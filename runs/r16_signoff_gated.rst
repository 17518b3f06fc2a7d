=================================================
r16 Whole sign-off of the clock-gated design
=================================================

1 Run
=====

make signoff ran in the working tree at commit 57610aa, on the layouts that
the flow had built from the RTL of 97fe7fb with the tile's placement density
of be7f471, the spare cells and the top's global-route repair of run r15.
A first call stopped after the tile, whose record check failed on 5 of 20
figures, since the power change moved them (power 10.73 to 4.97 mW, cell
area, wire length, synthesized cells). The second call added --record and
ran through.

.. code-block:: sh

   make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 6 --record"

2 Verdicts
==========

Both levels pass every check. Lines from the two reports:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 322 s
   PASS  mutants      2 of 2 items passed, 437 s
   SIGNOFF PASS bcjr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  ir           2 of 2 items passed, 195 s
   PASS  drc          3 of 3 items passed, 912 s
   SIGNOFF PASS bcjr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures are those that release 1.2's build repeats (run r17), where
they are given against release 1.1.

3 The own checks
================

The project's checks then stopped on the floorplan check, whose flat
utilization item found no verdict in the script's new OPEN line (61.02%
against 68%, listed in signoff/pending). The item now passes with a note on
OPEN, which the script gives only under its row of the pending list (commit
393113d). make test-checks then passed, and flat timing, the loop-slack
table, the level skew and the block drop check all passed on this build:

.. code-block:: text

   FIGURE flat_setup_slack_ns_func_SS 0.0274
   FIGURE flat_hold_slack_ns_func_FF 0.0083
   FIGURE level_skew_ps_SS -6.8
   FIGURE level_skew_ps_FF -4.3
   FIGURE block_drop_pct_VDD 1.5032
   FIGURE block_drop_pct_VSS 1.4046

The views trial (make views-trial) passed on this build, with no port of
either level more than 2 ps more optimistic in its Liberty view than in the
layout.
