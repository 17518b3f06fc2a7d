.. ---------------------------------------------------------------
.. r27_g1500_abstract.rst  speed grade 1500, first sign-off and abstract
.. ---------------------------------------------------------------

===========================================================
Run r27: speed grade 1500, first sign-off and the abstract
===========================================================

1 First sign-off
================

The grade's configurations ran whole on the layouts of run r25, in the
working build, with the configurations of commit 6737784 and --record. Both ran every
check. The tile gave 22 passed, with bench, coverage, mutants and gatesim
failing on one test alone, the bench's reset_phase, which stops itself at
666 ps (specification, section 12.4). The top gave 24 passed, the same four
checks open under the pending rows, and levels failing because the tile's
run had said FAIL before the rows were written.

.. code-block:: text

   bcjr_tile_g1500  setup_slack_ns=0.015379 hold_slack_ns=0.007767 power_mw=5.5508 cell_area_um2=2031.4
   bcjr_top_g1500   setup_slack_ns=0.063229 hold_slack_ns=0.009601 power_mw=73.295 max_delays_ns=0.666
   bcjr_top_g1500   PASS  sdc          23 of 23 items passed
   bcjr_top_g1500   PASS  goals        4 of 4 items passed

The sdc check passed with 0.666 ns as the longest set_max_delay (review
finding R26). The tile's worst setup path is its input pin path
(seg_data[19], +15.4 ps), then the output pin path (llr_valid, +15.5 ps).

2 Abstract
==========

The new comparison of the grade top's boundary with release 1.2's
(make g1500-boundary) then failed: 169 of the 285 signal pins of the top's
abstract had moved along their own edges (the sample inputs, smp_start,
smp_valid and every APB pin), while the outline, supply pins, obstructions
and Liberty pins were equal. The floorplan assigns the top's pins from the
synthesized netlist, and the grade's top had been synthesized at 666 ps
(3,807 cells against 3,803). Floorplanning release 1.2's synthesized top
with the grade's period gave release 1.2's pins exactly.

The top is therefore synthesized at release 1.2's period in both grades,
so its netlist and pins are release 1.2's, and the layout's repair works to
666 ps. The top had +58.6 ps at 705 ps in release 1.2's flow.

3 Street overflow
=================

With release 1.2's top netlist on the grade's tile views, the top's global
route left gcell edges one track over in the street, at x = 79 and 100 um
between the rows, where the M7 straps' via stacks cut the horizontal
tracks. Each build below changed one setting and was read at the top's
global route.

=====  ================================================  =========  ========
Build  Change                                            Placed     Repaired
=====  ================================================  =========  ========
g      none                                              16 edges   7 edges
h      placement read at 705 ps, repair at 666 ps        5 edges    5 edges
i      hold margin of the repair 5 ps, not 10            16 edges   9 edges
j      500 rounds of the final route, not 200            16 edges   7 edges
k      0.12 of the tracks held back, not 0.15            9 edges    4 edges
l      no LLR nets held to M4                            0 edges    2 edges
m      0.10 of the tracks held back                      0 edges    0 edges
=====  ================================================  =========  ========

The street's supply stacks already take their tracks from the global
router's capacity (run r08), which is why release 1.2 holds back 0.15
rather than the platform's 0.25. Build m holds back 0.10 in the grade
alone. Its top routed with no router violation, +44.2 ps of setup at SS and
+9.3 ps of hold at FF in the flow's final timing, and its abstract is byte
for byte release 1.2's. The tile is run r25's, unchanged. Release 1.2 keeps
0.15, and its routed DEFs are checked against run r24's in run r28.

4 Not run
=========

Builds g to l were not routed in detail. Build m's sign-off is that of
run r28.
