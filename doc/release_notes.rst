================================
Murdochite-BCJR release notes
================================

1 Release 1.0
=============

Release 1.0 is the block as built by make signoff from a clean checkout of
commit 811bbd3 (run r09), tagged v1.0 on the commit that records it. The
block is not signed off: both levels pass every sign-off check but the static
IR drop, which signoff/pending lists.

2 Contents
==========

The release holds the sources from which make rebuilds every view. None of
the views is committed. They are listed in the following table.

=====================  ===============================================================
Item                   Contents
=====================  ===============================================================
specification          doc/plan.rst, doc/interface.rst, doc/design_review.rst
integration notes      doc/integration.rst, with the loop-slack table runs/loop_slack.rst
RTL                    rtl/, frozen at 75ee0ef
testbench and model    tb/, model/, tests/cases/
constraints and flow   constraints/, flow/, tools/
checks                 checks/, signoff/
hand-off views         make views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
                       and SDC of bcjr_tile and bcjr_top, under build/
=====================  ===============================================================

3 Sign-off verdicts
===================

The verdicts of the whole runs of r09 and of the release runs on the same
build are given in the following table.

.. list-table::
   :header-rows: 1

   * - Level
     - make signoff (r09)
     - signoff run --release
   * - bcjr_tile
     - SIGNOFF OPEN, 25 passed, open: ir
     - SIGNOFF FAIL, 26 passed, failed: ir
   * - bcjr_top
     - SIGNOFF OPEN, 27 passed, open: ir, levels
     - SIGNOFF FAIL, 28 passed, failed: ir, levels

The release bars leave nothing open, so each miss that the whole runs list as
open fails there. The record check, which the release runs add, compared the
figures of each level with runs/signoff.csv.

4 Open items
============

- Static IR drop of the tile: 0.65% on VDD and 0.70% on VSS against its 0.5%
  share, set by the input registers and clock leaves along its south edge.
- Static IR drop of the top: 3.41% on VDD and 2.96% on VSS against its 2.5%
  share, set by the clock buffers where the control corner meets the street.
  The block drops 4.06% on VDD and 3.66% on VSS against the requirements' 3%.
- The top's levels check, which follows the tile's open run.
- Mutant survivors noted by sign-off (six in the tile, four at the top) have
  no better test yet.
- The timing views read 14 to 43 ps more output setup margin and 15 to 33 ps
  more input hold margin than the sign-off layouts of run r09 (Trial of the
  hand-off views, section 5).
