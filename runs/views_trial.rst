==============================
Trial of the hand-off views
==============================

The views of both levels were read as a user of the block would read them
(make views-trial, checks/views). They are the views that make views wrote
for run r06, in the tree of commit c100fda: build/tile/views and
build/top/views. Their GDS, LEF and Liberty files have the sha256 sums that
the r06 sign-off reports list as inputs, so the trial read exactly what was
signed off. Nothing was rebuilt. The trial was run again on the views of
run r09 (section 5).

1 Results
=========

Every trial passes except the top's keep-out, which is open on the Pad
layer. The results are given in the following table.

========  =====  ======  ======================================================================
View      Level  Result  Figures
========  =====  ======  ======================================================================
LEF       tile   pass    41.472 x 66.42 um, 253 pin bits on the south edge (M3, M5), VDD and VSS
                         on M5, M1 to M5 blocked and M6 up open
LEF       top    fail    289.008 x 144.84 um, 98 pin bits west, 89 east, 98 south (M4, M5, M7),
                         VDD and VSS on M9, 270 bump feed points (140 VDD, 130 VSS) on their
                         straps, no pin in or along the keep-out, keep-out blocked on M1 to M9
                         and open on Pad
Liberty   tile   pass    SS, TT and FF, 4 port groups, every budget met
Liberty   top    pass    SS, TT and FF, 8 port groups, every budget met
netlist   tile   pass    253 ports, 15,212 cells, 15,732 nets, listing sha256 f340386893b37b5f
netlist   top    pass    285 ports, 6,233 cells, 7,493 nets, listing sha256 3dfa317391c54e92
GDS       tile   pass    top cell bcjr_tile, box 41.472 x 66.42 um, 199 cells, 170,506 shapes
GDS       top    pass    top cell bcjr_top, box 289.008 x 144.84 um, 245 cells, 291,908 shapes
========  =====  ======  ======================================================================

The abstract's obstruction over the keep-out covers M1 to M9, as the layout's
blockages do, but not Pad, the technology's tenth routing layer. The
specification asks for the keep-out on all layers, so a chip router may
still take Pad over the monitor. The fix is an obstruction on Pad over the
corner when the abstract is written, or the specification naming M1 to M9
as the layers of the keep-out. The floorplan check counts only the M
layers, which is why this was not seen before.

No run of the sign-off command left a layout netlist under
build/signoff/NAME, so the netlist trial compared each view with the flow's
own build/LEVEL/final.v, which it equals byte for byte. It was run again
against the layout netlists that the r06 sign-off runs exported
(build/so_tile_full/layout/final.v and build/so_top_full/layout/final.v),
with the same listing hashes. Those netlists leave out the cells without a
signal pin (606 taps in the tile, 1,183 taps and fill in the top), which
the views keep. The views' GDS files differ from build/LEVEL/final.gds in
their dates and the order of their records, while every cell, shape,
property and instance is equal.

2 Port timing
=============

Each view was timed alone, with the budgets of the constraints counted from
the view's clock tree path. The margins of each port group are given in the
following table in ps, as the largest external delay that meets setup and
the smallest that meets hold, against the budgets.

=======  ==============  ======  =======  =======  ======  =======  =======
Level    Group           Max     SS       FF       Min     SS       FF
                         budget  setup    setup    budget  hold     hold
=======  ==============  ======  =======  =======  ======  =======  =======
tile     segment inputs  450     519.7    604.0    0       -71.0    -27.5
tile     llr outputs     555     605.0    638.7    0       -55.6    -31.1
tile     scan_in         450     540.5    617.1    0       -83.7    -30.1
tile     scan_out        555     618.1    644.9    0       -58.9    -33.7
top      smp_*           280     475.5    586.5    0       -134.0   -58.4
top      llr_*           320     527.1    614.8    0       -125.7   -60.7
top      apb_p* inputs   5000    9083.6   9543.0   0       -77.6    -29.9
top      apb_p* outputs  5000    9680.6   9834.2   0       -135.0   -66.1
top      scan_in[4:0]    280     439.7    569.0    0       -144.8   -60.3
top      scan_out[4:0]   320     532.9    592.7    0       -113.6   -57.3
top      scan_in[5]      5000    9842.3   9917.8   0       -86.7    -30.3
top      scan_out[5]     5000    9867.2   9923.3   0       -106.0   -50.7
=======  ==============  ======  =======  =======  ======  =======  =======

Every group meets its budget at every corner, TT included. apb_pwdata[31:30]
have no arc, because no register reads them, and are left out of the APB
group with that reason. The clocks, resets and scan_en of the top and the
tile's scan_en have no budget and were not timed.

The views give more margin than the layouts do. The same ports were timed
once from each level's final DEF and SPEF, with the same constraints and
libraries, in an OpenROAD session outside the trial. The worst slacks of
the two are given in the following table in ps.

=======  ==============  ========  ==========  ========  ==========
Level    Group           View, SS  Layout, SS  View, FF  Layout, FF
                         setup     setup       hold      hold
=======  ==============  ========  ==========  ========  ==========
tile     segment inputs  69.7      65.4        27.5      8.5
tile     llr outputs     50.0      32.9        31.1      29.0
top      smp_*           195.5     187.4       58.4      17.2
top      llr_*           207.1     153.8       60.7      59.5
top      apb_p* inputs   4083.6    4091.7      29.9      7.2
=======  ==============  ========  ==========  ========  ==========

Input setup and output hold agree within 9 ps. Input hold reads 19 to 41 ps
better in the views and output setup 17 to 53 ps better. The timer takes
the view's clock tree path off its arcs, the smallest for the setup of an
input and the largest for the hold of an input and for a clock-to-out,
while the block's budgets count from the mean arrival at its registers.
The spread of those paths at SS, 146 to 164 ps in the tile and 280 to 324 ps
at the top, is of the size of the differences. The session that wrote the
tile's SS view reports 19.3 ps on llr_data[18], less still than the layout's
figure. A chip timed on these views sees that much more margin at the
ports than the layout has, although every layout slack is positive.

3 Failure on a bad input
========================

Each trial was seen to fail once on a copy of a view with one fault,
written under build/checks/views/bad. The cases are given in the
following table.

========  =====================================================  ==============================================
Trial     Fault                                                  Failing line
========  =====================================================  ==============================================
LEF       top smp_valid moved to the north edge                  pin sides, smp_valid not west
LEF       tile llr_valid moved 10 um off the south edge          pin sides, llr_valid not south
LEF       top llr_valid on M8 beside the keep-out                signal layers, keep-out clear
LEF       one VDD feed point moved 4 um east                     bumps, 1 feed point off its net's pins
Liberty   tile SS seg_sel setup tables raised by 200 ps          segment, 450 ps allowed up to 335.9 (seg_sel)
netlist   one hold buffer changed from BUFx2 to BUFx4            structure, 1 line only in the view
netlist   one AND2 input moved to its other input's net          structure, 2 net lines only in the view
GDS       one M2 box added left of the outline                   outline, same run (68,867 M2 shapes for 68,866)
GDS       one M5 VDD strap removed                               same run (4,673 M5 shapes for 4,674)
GDS       top cell renamed                                       top cell
========  =====================================================  ==============================================

Every such run exited with status 1. The commands for two of them stand in
checks/views/README.rst.

4 Not tried
===========

The SPEF and SDC views were not read. The abstract was not placed or
routed in a chip context, the netlist view was not simulated, and the
views' GDS was not checked for DRC or LVS here, which sign-off did on the
same file. Leakage and power in the Liberty views were not looked at.

The integration notes give the views' files as build/views/bcjr_top.gds and
so on, while make views writes them to build/tile/views and
build/top/views. A user following the notes will not find the files, and
the notes need the real paths.

5 Trial on the views of run r09
===============================

make views-trial was run again in the clean clone of commit 811bbd3 in which
run r09 was built, on the views that its make signoff wrote into
build/tile/views and build/top/views. Their GDS files and the tile's LEF
and SS Liberty file have the sha256 sums that the r09 sign-off reports list
as inputs. The sign-off runs now leave their layout netlists under
build/signoff/NAME/layout, so the netlist trials compared the views with
those. Nothing was rebuilt.

Every trial passes, the top's abstract included, whose keep-out is now
obstructed on every routing layer, Pad included. The results are given in
the following table.

========  =====  ======  ======  ======================================================================
View      Level  r06     r09     Figures of r09
========  =====  ======  ======  ======================================================================
LEF       tile   pass    pass    7 of 7 checks, 41.472 x 66.42 um, 253 pin bits south (M3, M5), VDD
                                 and VSS on M5, M1 to M5 blocked and M6 up open
LEF       top    fail    pass    9 of 9 checks, 289.008 x 144.84 um, 98 pin bits west, 89 east, 98
                                 south (M4, M5, M7), VDD and VSS on M9, 270 bump feed points (140
                                 VDD, 130 VSS) on their straps, keep-out blocked on M1 to M9 and Pad
                                 with no pin in or along it
Liberty   tile   pass    pass    SS, TT and FF, 4 port groups, every budget met
Liberty   top    pass    pass    SS, TT and FF, 8 port groups, every budget met
netlist   tile   pass    pass    253 ports, 15,125 cells, 15,651 nets, listing sha256 e15a553f085f32c3,
                                 606 cells without a signal pin in the view only
netlist   top    pass    pass    285 ports, 6,083 cells, 7,343 nets, listing sha256 e98e619f5fdfd6f5,
                                 1,183 cells without a signal pin in the view only
GDS       tile   pass    pass    top cell bcjr_tile, 207 cells, 169,987 shapes, equal to final.gds
GDS       top    pass    pass    top cell bcjr_top, 243 cells, 293,848 shapes, equal to final.gds
========  =====  ======  ======  ======================================================================

The margins of each port group in the r09 views are given in the following
table in ps, in the form of section 2.

=======  ==============  ======  =======  =======  ======  =======  =======
Level    Group           Max     SS       FF       Min     SS       FF
                         budget  setup    setup    budget  hold     hold
=======  ==============  ======  =======  =======  ======  =======  =======
tile     segment inputs  450     512.1    600.1    0       -71.3    -25.8
tile     llr outputs     555     603.5    637.1    0       -57.8    -32.3
tile     scan_in         450     545.7    618.7    0       -78.4    -28.0
tile     scan_out        555     612.1    641.7    0       -65.4    -35.4
top      smp_*           280     506.5    605.7    0       -108.6   -42.8
top      llr_*           320     513.7    601.2    0       -113.4   -55.8
top      apb_p* inputs   5000    9077.0   9538.5   0       -79.0    -30.5
top      apb_p* outputs  5000    9701.5   9843.8   0       -136.4   -68.1
top      scan_in[4:0]    280     431.6    564.7    0       -142.3   -55.7
top      scan_out[4:0]   320     484.1    580.5    0       -131.9   -64.4
top      scan_in[5]      5000    9839.8   9916.8   0       -94.6    -33.3
top      scan_out[5]     5000    9867.3   9923.2   0       -109.5   -54.0
=======  ==============  ======  =======  =======  ======  =======  =======

Against r06 the sample inputs gain 31 ps of setup at SS and lose 25 ps (SS)
and 16 ps (FF) of hold margin, and the LLR and core scan outputs lose 13 and 49 ps of setup at
SS. The tile's groups move by less than 8 ps. Every group still meets its
budget at every corner.

The same ports were timed once from the layout of each r09 sign-off run
(build/signoff/NAME/layout/final.odb with that run's extracted SPEF), with
the same constraints and libraries, in an OpenROAD session outside the
trial. The worst slacks are given in the following table in ps.

=======  ==============  ========  ==========  ========  ==========
Level    Group           View, SS  Layout, SS  View, FF  Layout, FF
                         setup     setup       hold      hold
=======  ==============  ========  ==========  ========  ==========
tile     segment inputs  62.1      46.1        25.8      10.5
tile     llr outputs     48.5      34.8        32.3      30.2
top      smp_*           226.5     209.4       42.8      10.1
top      llr_*           193.7     150.3       55.8      52.2
top      apb_p* inputs   4077.0    4086.7      30.5      10.5
top      apb_p* outputs  4701.5    4668.3      68.1      67.7
=======  ==============  ========  ==========  ========  ==========

Output hold agrees within 4 ps. Output setup reads 14 to 43 ps better in
the views and input hold 15 to 33 ps better, as in r06. Input setup no
longer agrees within 9 ps: the views read 16 and 17 ps more on the segment
and sample inputs, and 10 ps less on the APB inputs. The layout figures of
r06 came from the flow's final SPEF, from which the views are written, and
those of r09 from the sign-off's own extraction, so part of that difference
may lie in the parasitics. The two were not separated.

The SPEF and SDC views were again not read, and the abstract was not placed
or routed in a chip.

6 Trial on the views of run r13
===============================

make views-trial was run in the clean clone of commit 9b83a65 in which run
r13 was built, on the views of its make signoff, with the views trial of
the commit that records this section, since the top's layout comparison
needed its ports without an arc to be named when the rule runs. Every trial
passes at both levels. The views are now bounded by their layouts (run
r11), and the layout comparison, new in this trial, gives the following
worst figures in ps, as the view's slack less the layout's over all ports.

=====  ======  =====  =====
Level  Corner  Setup  Hold
=====  ======  =====  =====
tile   SS      -0.50  -0.45
tile   FF      -0.50  -0.46
top    SS      -0.50  -0.45
top    FF      -0.50  -0.44
=====  ======  =====  =====

The margins against the port budgets moved by less than 2 ps from r09 on
the tile. On the top the sample inputs allow 454.5 ps at SS against 506.5
ps in r09 and the LLR outputs 516.1 against 513.7, within the budgets.

7 Trial on the views of run r19
===============================

make views-trial ran in the clean clone of commit 9caffb6 on the views of
its make signoff (run r19), release 1.2 in its own outline, and every trial
passed at both levels. The abstracts give 38.448 x 62.1 um for the tile and
270.864 x 136.2 um for the top, against the figures of lef_trial.tcl. The
layout comparison gives the following worst figures in ps, as the view's
slack less the layout's over all ports and both checks.

=====  ======  =====
Level  Corner  Worst
=====  ======  =====
tile   SS      -0.47
tile   FF      -0.47
top    SS      -0.45
top    FF      -0.43
=====  ======  =====

The abstract and netlist cases of checks/views/README.rst were seen to
fail again on views of this outline built in a working tree before run r18
(pin smp_valid not west, and cell hold1000 only in the view). The timing
and layout cases were not run again.
