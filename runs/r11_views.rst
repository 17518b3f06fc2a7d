==============================================
r11 Timing views bounded by the layout
==============================================

1 Cause
=======

The views trial of run r09 read 14 to 43 ps more output setup and 15 to 33
ps more input hold margin in the timing views than in the layouts. Three
causes were separated on the tile of run r10, whose views were made as in
release 1.0, by timing its sign-off netlist with its sign-off parasitics
and the tile's constraints, port by port, against the view in a wrapper.

* The frame of the comparison. The r09 figures counted the layout's budgets
  from the mean arrival at its registers and the view's from its clock tree
  path with an ideal clock. A chip times the view with the clock propagated
  to the tile's clock pin, and there the view's check arcs, which already
  hold each register's own clock arrival, agree with the layout within 2.7
  ps of setup and 0.9 ps of hold on every input. Most of the reported input
  hold margin was this difference of frame.
* On-chip variation. The timing model is written with the constraints'
  derates set aside, so its clock-to-output arcs lack the 5% late and early
  derates of the clock and data paths. The LLR and scan outputs read 10.4
  ps more setup and 15.9 ps more hold slack than the layout at SS, and 6.4
  and 8.8 ps at FF.
* Parasitics. The flow's extraction leaves the vias' resistance out, where
  sign-off's sets the platform's cut resistances. The same layout gave up
  to 1.3 ps more slack on a port group, and up to 3.6 ps on one port, on the
  flow's parasitics than on sign-off's.

The clock port's driving cell plays no part, since the views are written
from constraints without input drivers.

2 Fix
=====

Each view is now bounded by its own layout (flow/common/bound_liberty.py,
the Makefile's view steps). The flow's routed netlist and the views'
parasitics are timed with the level's constraints and derates
(layout_ports.tcl), the raw model in its wrapper with the same constraints
(view_ports.tcl), and each port's arcs move by the slack that the view gives
beyond the layout plus 0.5 ps. Setup and hold constraints grow and the late
clock-to-output arc grows, while the early one shrinks. The bounded view is
timed again, and the step fails if any port still reads more slack than the
layout.

The constraints' derates apply to the view's delay arcs as to any other
cell, since sign-off holds every cell's derate to at least 5%. A first
bound, taken with the view underated, carried the tile's variation in its
arcs, so the top derated it a second time. Setting the tile's view cells to
a derate of 1.0 at the top failed sign-off's sdc check (run r12), and the
first build with the double derate left two global-route edges in the
street one track over (run r13), with about as many hold buffers as before
(324). The bound is therefore taken with the derates on the view, so that
the view times like its layout under the block's own constraints and the top
derates it once. A chip must time the
views with at least those derates.

The views' parasitics are now extracted in OpenROAD from the stage's DEF
with the platform's cut resistances, as sign-off's are
(flow/common/extract_views.tcl). The layout tool's own extraction leaves the
vias' resistance out whatever the cut layers hold, and gave up to 3.6 ps
more slack on one port than sign-off's parasitics. The new SPEF of the tile
equals sign-off's in size and in every port slack.

The top's reset inputs (core_rst_n, apb_rst_n) have no arc in the view. The
constraints time them with a max-delay exception to their synchronizers'
first stage, which the model leaves out, and the bounding step checks that
the view has no arc for them.

On the tile of run r10, timed without derates, the bound moved the arcs of
252 ports by up to 16.4 ps at SS (llr_data[60]). Timed with the derates, the
raw model reads at most 2.4 ps more setup slack (segment inputs) and 3.9 ps
more hold slack (LLR outputs) than the layout, and the bound takes that out.
On the top's release 1.0 view, the outputs read 20 to 25 ps more slack than
the top's layout without derates, and scan_en 113.5 ps more setup slack (its
budget counts from the clock edge, and the layout times it through the scan
multiplexers).

3 Trial
=======

make views-trial now compares each view with the signed-off layout at SS
and FF (views-trial-LEVEL-bound-CORNER) and fails where a port reads more
than 2 ps of slack beyond the layout. The unbounded model of the tile
failed it with ``159 of 252 ports read more slack in the view than in the
layout, worst llr_data[60] (setup +8.62, hold +15.89 ps)``, and the bounded
view passed. The figures of the release's views are in the record of the
release run.

4 Not checked
=============

The views are compared with the layout at SS and FF in the functional mode
only. TT is bounded but not compared, and the shift mode's 5 ns budgets
were not compared. The ideal-clock trial of the budgets still counts from
the view's clock tree path and is kept as a check of the budgets alone.
