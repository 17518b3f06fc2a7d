.. ---------------------------------------------------------------
.. r26_g1500_split.rst  speed grade 1500, tile pin budget trial
.. ---------------------------------------------------------------

=================================================
Run r26: speed grade 1500, a new tile budget split
=================================================

1 Trial
=======

Run r25 left the tile's own slack at its pins near +5 ps and the street's
near +34 ps on the segment inputs and +59 ps on the LLR return. The trial
moved part of the street's spare to the tile: inputs at the pin by 440 ps
and an output delay of 536 ps at 666 ps, with every other setting as in run
r25. The tile and the top were built again through global route.

2 Results
=========

The tile met its budgets with more room (+10.0 ps at SS at global route,
+12.5 ps once routed), but its repair grew it to 2,047.0 um2 (88.2%) and
21.0% SLVT. The top's global route then left gcell edges one track over the
adjusted capacity in the street between x = 40 and 100 um, where the LLR
nets of the first tile pair join the OR chain beside the distributor's
repeaters. The flow stops there. The congestion map of the same placement,
routed again by OpenROAD's global router, shows no overflow, so the
edges are marginal, but the flow's rule is no overflow before detailed
routing.

Four further builds, one change each, were read at the top's global route,
with the tile's split kept at 440 and 536 ps unless the table says so.

=====  ============================================  =========  ========  ============
Build  Change                                        Placed     Repaired  Hold buffers
=====  ============================================  =========  ========  ============
r25    release 1.2's split (450, 555)                0 edges    0 edges   143
a      440 and 536 ps                                12 edges   4 edges   180
b      a, LLR nets held to M4 only from 3 tiles      1 edge     4 edges   n/a
c      a, no LLR nets held to M4                     0 edges    2 edges   216
d      a, 0.12 of the tracks held back, not 0.15     12 edges   11 edges  303
e      450 and 536 ps                                6 edges    16 edges  191
f      a, placement routability target 0.90          0 edges    1 edge    260
=====  ============================================  =========  ========  ============

The edges follow the top's repair rather than one setting. With the new
split the top's hold repair at FF grew from about 140 to 180 to 300
buffers, most at the collector's data inputs and the distributor's scan
inputs, and the buffers landed in the crowded west street. The layer plan,
the track adjustment and the placement target each moved the edges without
clearing them.

3 Decision
==========

The grade keeps release 1.2's budgets, inputs at 450 ps and an output delay
of 555 ps, which run r25 showed non-negative on both sides of every
boundary group and which route the top without overflow. The tile's own
sign-off at 450 and 555 ps (run r27) gives +15.4 ps at SS on the input pin
path and +15.5 ps on the output pin path. The split is written into the
tile's constraints by period, and the specification gives its derivation
(section 12.3).

4 Not run
=========

Builds a to f were not taken to detailed routing, and their flat timing was
not run.
