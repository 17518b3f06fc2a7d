.. ---------------------------------------------------------------
.. r22_metal_revision_eco.rst  metal revision ECO on the routed top
.. ---------------------------------------------------------------

=======================================
Run r22: metal revision ECO of the top
=======================================

1 Change
========

Release 1.3 adds a metal revision field to INFO (Murdochite-BCJR interface,
section 5.2), which reads 0 in release 1.2 and 1 in release 1.3. The field
was placed at INFO[15:12] with the top's netlist in view. Its low bit is the
only new 1, so one read data register, apb_prdata[12], takes one more term:
its old next state ORed with a local read of INFO. Of the nibbles that
follow NUM_TILES, bit 12's register and its next-state driver lie nearest
the control corner's south spare group (group 0 at 18.1 x 15.7 um), with
about 43 um of new wire estimated against 61 um for bit 4.

The term is the AND of three nets of the 1.2 database: _02925_ (the
register block out of reset), _03306_ (the read qualifier) and _03337_ (the
decode of apb_paddr == 0x004). One NAND2, one INV and one AO22 of group 0
make it. The ECO (flow/eco/metal_revision.tcl, make eco-layout) opens a copy
of the routed 1.2 top, takes the nearest free spare of each master, clears
its dont_touch and that of its tie net, disconnects it from the tie, wires
it in, and routes between global_route -start_incremental and
-end_incremental with detailed_route. All runs below started from the 1.2
top database of make, built again from commit ca52fec with the same figures
as run r19's flow.

2 Trials
========

The trials were made by hand on copies in the build folder and decided the
script's form. The following table gives their outcome against the 1.2
DEF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Form
     - Nets changed
     - Layers changed
     - Router violations
   * - 1
     - one AO22 on the buffered qualifier net1771 and decode net1573, every
       net free to move
     - 37
     - M1 to M7 and their vias, the clock trunk clknet_0_core_clk among them
     - 0
   * - 2
     - as 1, every other net held as special shapes
     - 5
     - M1 to M5 (net1771 and net1573 lost their M4 and M5 wires)
     - 0
   * - 3
     - NAND2, INV and AO22 on the unbuffered nets, every other net held
     - 8
     - M1 to M3
     - 0

In trial 1 the router moved 32 sound nets out of the way of the new wires,
two clock trunk nets among them, and the top's setup slack at SS fell from
58.6 to 58.4 ps. Holding each other net as a special net, with a copy of its
wires as special shapes and its own wires detached, kept them in place. A
first form of the hold left the wires attached, and the router read each via
twice and reported 78,765 cut shorts on the held nets alone, though the rule
check of the restored database found none. Trial 2 still rerouted the
buffered nets whole, and their old M4 and M5 wires would have taken four more
masks. Their unbuffered sources carry wires on M1 to M3 only, except the
qualifier _03307_, which has M4, so the term is built from the qualifier's
two inputs instead. The new wires are held to M2 and M3 with M1 at the pins.

The script's report for trial 3, which is the ECO as committed:

.. code-block:: text

   spare          info_read_n      spare_0_nand2x1        of 9 free, farthest net 23.0 um
   spare          info_read        spare_0_invx1          of 9 free, farthest net 4.7 um
   spare          metal_revision   spare_0_ao22x1         of 9 free, farthest net 21.3 um
   changed nets          8
   held nets          7909
   route markers         0
   drc markers           0
   setup wns SS       58.6 ps
   hold wns  FF        9.6 ps

3 Bad inputs
============

The script stops with its own message when a net, a pin or a spare is not
found, or when the nearest free spare lies beyond the allowed distance. With
the allowed distance set to 10 um it stopped as follows, and wrote no
database.

.. code-block:: text

   ECO: nearest free NAND2x1_ASAP7_75t_L spare for info_read_n, spare_0_nand2x1, lies 23.0 um from a net it must join, over the 10.0 um allowed

4 Crossed benches
=================

The two benches were each run once against the other release, through
sign-off's bench and gatesim checks with the apb run alone. The patched bench
fails on the release 1.2 RTL, where INFO reads 0:

.. code-block:: text

   FAIL  bench        0 of 1 items passed, 40 s
           fail run/test=apb: BENCH FAIL: INFO reads 0000000c, expected 0000100c (section 5.2)

The release 1.2 bench fails on the ECO's synthesized and final netlists, from
each of sign-off's four start states, at the INFO read, where the ECO reads
1 in the field. The bench stops at its first failure, so what it would have
found after that read was not run. The comparison bench covers it (make
compare-eco, run r20), where INFO[15:12] is the only difference.

.. code-block:: text

   FAIL  gatesim      0 of 2 items passed, 72 s
           fail synth/test=apb: fails from seed1, seed2, seed3, ones: BENCH FAIL: INFO reads 0000100c, expected 0000000c (section 5.2)
           fail final/test=apb: fails from seed1, seed2, seed3, ones: BENCH FAIL: INFO reads 0000100c, expected 0000000c (section 5.2)

Both runs used configurations written into the build folder for the
purpose and not kept: the ECO's configuration with the design file's bench
or sources exchanged and the bench's plusargs cut to the apb run.

5 Frozen table
==============

Sign-off's [frozen] table names what must stay as it was, so its layers are
the ones that the ECO must leave alone (V3 to M9), and the netlist is kept
but for the three spares and apb_prdata[12], whose D pin moves to the AO22.
The first check with the allowed layers listed instead failed on M1 to M3,
as it should.

6 Sign-off
==========

The tile and the ECO top were signed off whole, one after the other, on a
build of commit 13343ba in a working tree, the ECO top with --record. The
1.2 top was not signed off again in this build. Lines from the two reports:

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  frozen       21 of 21 items passed, 36 s
           note: netlist: frozen.except allows 4 changes
   PASS  ir           2 of 2 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 967 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS bcjr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The following table gives the ECO top's figures against release 1.2's top
(run r19).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 top (r19)
     - ECO top (r22)
   * - setup at SS
     - +70.7 ps
     - +70.7 ps
   * - hold at FF
     - +9.3 ps
     - +9.3 ps
   * - drop VDD / VSS
     - 0.96% / 1.44%
     - 0.96% / 1.44%
   * - block power at the workload
     - 65.85 mW
     - 65.85 mW
   * - top cell area
     - 933.0 um2
     - 932.97 um2
   * - wire length
     - 113,317 um
     - 113,392 um
   * - nets rerouted
     - none
     - 8

The mutants check drew its own mutants over the patched copy and passed at
90.0% over all modules and 85.0% in control logic. Its survivors were top
mutants in the collector's beat count and the snapshot crossing, and two
tile mutants (a clock gate enable held high and an inverted backward index
bit). They were not worked through for this record. They are release 1.2's
top survivors 14, 24, 30, 99 and 103 under the same numbers, whose outcomes
Mutant survivors and their tests gives, and none lies in the APB register
block that the patch changes.

signoff run --release then ran on the same build, on commit 3277c2a with
the record committed, each with its own --out:

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bcjr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

7 Own checks
============

make eco-checks ran on the ECO top's sign-off run and the tile's, and
exited 0. Lines from its log:

.. code-block:: text

   PASS  flat utilization  69.82 %, at least 68 %
   FIGURE flat_setup_slack_ns_func_SS 0.0323
   FIGURE flat_hold_slack_ns_func_FF 0.0080
   FIGURE flat_llr_return_slack_ns_func_SS 0.0710
   FIGURE flat_gating_setup_slack_ns_func_SS 0.1735
   FIGURE flat_gating_hold_slack_ns_func_FF 0.0842
   FIGURE loop_slack_worst_ps 36.5
   FIGURE level_skew_ps_SS 5.9
   FIGURE level_skew_ps_FF 9.6
   FIGURE block_drop_pct_VDD 1.1026
   FIGURE block_drop_pct_VSS 1.1222
   PASS  port budgets  SS slacks in build/checks/eco_views/budgets_SS.ports
   PASS  port budgets  FF slacks in build/checks/eco_views/budgets_FF.ports

The flat utilization is read from the ECO's routed DEF, with the clock tree
and repair cells, so it stands above release 1.2's 69.58% of the placed top.
Against make port-budgets on the 1.2 top's views of the same build, only the
APB and scan ports moved (integration notes, section 9.3). The views trial
was not run on the ECO top's views in this run; run r23 ran it.
