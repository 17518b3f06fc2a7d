==============================================
r15 Top layout on the clock-gated tile
==============================================

1 Run
=====

The top was laid out on the RTL of commit ac155ad, whose tile writes its
buffers and output register under clock gates of their own and whose
distributor sends data and tag a cycle after the select. The tile was routed
to its last stage first and its views rebuilt. The top's flow stopped at
global route with 12 gcell edges over capacity, against none in release 1.1
(run r13). The run was repeated from the tree stage with the fix of section
3, and stopped at global route again, with 3 edges over.

2 Causes
========

The setup repair after global route started with every end inside its 10 ps
margin (worst +10.0 ps) and then worked for area. It took out 820 buffers and
put in 180, which turned the repeater trees of the sample broadcast and the
LLR chain into long nets:

.. code-block:: text

   1s |   0 | 1684 |   0 | ... |  37.453 | 0.0 | 0 | u_tile\[6\]/cfg_ref[16]
   2b | 820 | 2213 | 180 | ... |  13.661 | -2.0 | 1 | u_tile\[6\]/eng_en
   held   broadcast    77 nets    11784 um,  37.1 % on M6

The layer plan is set before that repair, when no broadcast net ran two
tiles, so the 77 long nets that the repair left were routed off the plan on
M2 to M5 across the street. The overflow at x 87 and 103 um lay on them.
In release 1.1 the same repair began with one end 1.9 ps short and took its
buffer step back, so the trees stayed.

Hold repair then padded each collector input with two BUFx2 (hold3284 and
hold3444 on llr_data[16]) where release 1.1 had one, which left the LLR
return at +4.6 ps.

Tiles 3 and 9 are early because of the shape of the tree that feeds the tile
pins and the trunks' heads. Their clock pins stand at x 148 um, beside the
heads at the street's middle. The street's head must see the clock about
40 ps before the tile pins and the collector's head about 10 ps after them.
The builder put both heads and the leaf of tiles 3 and 9 on one branch of a
BUFx4 next to the root (clkbuf_leaf_0_core_clk), with almost no wire behind it,
while the other ten tiles hang on branches from x 82 and 210 um. In release
1.1 the leaf of tiles 3 and 9 hung on the west branch with tiles 0 to 2, 10
and 11, and the street's head with it. After the tree the two tiles were
13 ps early at SS, and after global route 24 ps.

The remaining 3 edges lie at the west edge (x 1.1 um, y 71 to 77 um),
among the sample ports' input buffers, their hold buffers and the input
stage. The distributor's new data and tag register stands at the street's
west end too, so the distributor has 170 cells within 20 um of the edge where
it had 96. This cause was not confirmed by a change.

3 Fix
=====

The setup repair after global route keeps the placement's repeaters
(repair_timing -skip_buffer_removal). Two changes to the trunks were tried
on the tree stage and dropped, because both made the insertion and the top's
cell count grow:

* The street's trunk cut to one stage. Tiles came within 3 ps after the
  tree, but insertion rose from 330 to 356 ps at global route, with a skew of
  -9.5 ps and 1,010 more top cells.
* The heads moved between the tile pin columns (x 128 and 169 um). Tiles
  came within 5.5 ps after the tree with 89 clock cells (83 before). At
  global route the skew was -12.0 ps at SS and the overflow 5 edges.

4 Results
=========

The following table gives the top's global route before and after the fix.
The tile's figures are those of its routed views.

======================================  ==============  ==============
Figure                                  before          after
======================================  ==============  ==============
overflow, placed / repaired             3 / 12          3 / 3
setup WNS SS                            +4.6 ps         +55.7 ps
hold WNS FF                             +9.6 ps         +9.9 ps
LLR return setup SS                     +4.6 ps         +63.4 ps
LLR return hold FF                      +38.2 ps        +43.5 ps
hold buffers at a collector input       2               1
layer plan, broadcast / llr / lines     77 / 9 / 5      0 / 6 / 5
tiles 3 and 9 from the top, SS          -24.6 ps        -24.4 ps
skew between levels SS / FF             -9.6 / -3.2 ps  -8.9 / -2.5 ps
top cells                               6,004           6,720
top cell area                           842.9 um2       903.2 um2
======================================  ==============  ==============

5 Not done
==========

The top did not reach detailed routing. Its final stages, the trunk trim and
the sign-off run of slack, clocks and electrical checks were not run on this
RTL. The skew of tiles 3 and 9 and the overflow at the west edge stay open.
The repaired top has 716 more cells than before the fix, because the kept
repeaters are sized rather than removed. Its SLVT share is 27.6% of its own
cells, and this was not checked against the block's cap.
