.. ---------------------------------------------------------------
.. r25_g1500_first_build.rst  speed grade 1500, first build
.. ---------------------------------------------------------------

================================================
Run r25: speed grade 1500, first build at 666 ps
================================================

1 Run
=====

The grade's first build ran release 1.2's RTL and every release 1.2 layout
setting at a functional core period of 666 ps, from commit 93fcb87, with the
tile's pin budgets of release 1.2 (inputs at the pin by 450 ps, an output
delay of 555 ps). Synthesis read the same constraints and so worked to the
grade's period. The tile was taken through global route and its paths read
first, then routed alone, and the top was built on its views.

.. code-block:: sh

   make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 NUM_THREADS=4 tile-9_grt
   make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 NUM_THREADS=8 top
   make BUILD=$PWD/build/g1500 CORE_PERIOD_PS=666 -k timing-checks

2 Release 1.2's tile slack
==========================

Release 1.2's tile sign-off (run r24) gives +29.8 ps at SS on an input pin
path, seg_data[87] into the sample buffer's beat register
u_sample_buffer.g_bank[0].g_beat[2].beat_q[87], and +34.9 ps on an output
pin path, u_llr_buffer.data_n_q[19] to llr_data[19]. Both are set by the
absolute pin budgets, so at 666 ps on the same layout they would lose the
whole 39 ps (-9.2 ps and -4.1 ps). The loops, inside the tile, kept +36.5 ps.

3 Results
=========

The following table gives the grade's first build beside release 1.2's
flow figures (run r24's build).

==============================  ===================  ===================
Figure                          Release 1.2, 705 ps  Grade, 666 ps
==============================  ===================  ===================
tile synthesis                  9,322 cells,         9,727 cells,
                                1,616.1 um2          1,650.6 um2
tile setup at SS, global route  +15.1 ps             +5.2 ps
tile setup at SS, final         +13.8 ps             +7.2 ps
tile hold at FF, final          +7.8 ps              +7.8 ps
tile cell area, routed          1,975.6 um2 (85.2%)  2,031.4 um2 (87.6%)
tile SLVT share                 17.9%                18.1%
tile overflow, router faults    0, 0                 0, 0
top setup at SS, final          +58.6 ps             +46.0 ps
top hold at FF, final           +9.6 ps              +9.5 ps
top overflow                    0                    0
flat func setup at SS           +32.3 ps             +14.5 ps
flat func hold at FF            +8.0 ps              +9.6 ps
loops, worst of 24              +36.5 ps             +14.5 ps
LLR return at SS                +71.0 ps             +63.7 ps
gate enables at SS              +173.5 ps            +127.5 ps
level skew, SS and FF           5.9 and 9.6 ps       -8.7 and 5.4 ps
==============================  ===================  ===================

Synthesis at the grade's period added 2.1% of cell area and held the tile
at 2,031 um2 once routed, inside the routed band of about 2,040 um2, with no
overflow and no router violation. The worst paths of the tile at global route
are its pin paths: the LLR and scan outputs at +5.2 to +7.8 ps (a flop and one
output buffer, about 73 ps from the clock to the pin) and the configuration
inputs at +8.5 ps. The loops, worst 14.5 ps, come next, so the plan's loss of
2.5 ps on the loops did not appear once synthesis worked to 666 ps. Every
flat figure is non-negative, and no Vt, flop or placement change was needed
in this build.

4 Boundary split
================

A timing session on the flat design at SS (a script run by hand, not kept)
read the worst path through each group of tile pins. The tile side is the
tile's own slack against its budget, the top side the rest.

===================  ==========  ==============  ==============
Boundary             Flat slack  Tile side       Top side
===================  ==========  ==============  ==============
segment inputs       +43.2 ps    about +9 ps     about +34 ps
configuration        +78.2 ps    about +9 ps     about +69 ps
LLR outputs          +63.7 ps    about +5 ps     about +59 ps
===================  ==========  ==============  ==============

Both sides of every group are non-negative with release 1.2's budgets, and
the street keeps more than the plan's 32 ps on the LLR return. Run r26
tried a split that moved 10 ps of the inputs and 19 ps of the outputs to
the tile, and the grade kept release 1.2's figures.
