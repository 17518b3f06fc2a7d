===================================
Murdochite-BCJR integration notes
===================================

bcjr_top is hardened as one block of 270.864 x 136.2 um in ASAP7, with the
twelve engine tiles (bcjr_tile) inside it in two rows of six. The chip places
it as a macro, connects its pins and feeds its M9 supply straps from bumps
directly over it.
The figures below come from run r19, a whole sign-off built from commit
9caffb6 (release 1.2), whose views are the ones handed off. Both levels end
SIGNOFF PASS in that run and at the release bars. Release 1.2 changes the
block's outline, the tile's beat timing and the clock insertion, so its tile
views and top go together (section 9).

Speed grade 1500 (release 1.4) is the same block at a core clock of 1.5 GHz,
with the same abstract, in build/g1500 (section 12).

Release 1.3 is release 1.2 with the metal revision ECO (section 9.3). Its
hand-off is the ECO top's views (build/eco/views) with the tile's views of
release 1.2 (build/tile/views), as make signoff built them in a clean clone
of commit 0755f48 (run r23), where the tile, the 1.2 top and the ECO top
end SIGNOFF PASS in the whole run and at the release bars. Every figure of
this document is the same in release 1.3, but where section 9.3 says
otherwise. Release 1.5 commits the views of release 1.3 and of the grade
in handoff/ (section 8.1) and adds the power at every corner and the drop
at the workload's busiest cycle (section 13), from run r31, whose layouts
are those of run r30.

Release 1.6 mends two faults of the top's reset crossings (section 9.5).
Both tops are laid out again from release 1.2's sources with the patches
of eco/, with release 1.2's pins and outline, so the abstracts are
unchanged and the hand-off is the views of run r32 in handoff/release_1_6
(1.418 GHz, release 1.2's tile under the new top) and handoff/g1500. Its
timing, power and drop figures of the tops are those of run r32 (release
notes, section 1).

1 Pins
======

Every port bit has one pin. The pins are given by side and layer in the
following table, as placed in the routed top of run r19
(build/top/final.def) from pin_sides and clock_pin in flow/top/settings.tcl.
The ports are specified in the Murdochite-BCJR interface, section 1.

======  =====  ====  ==============================================  ===========================================
Side    Layer  Pins  Ports                                           Place
======  =====  ====  ==============================================  ===========================================
west    M4     98    smp_data, smp_valid, smp_start                  y = 62.172 to 73.884 um, the street's end
east    M4     89    llr_data, llr_valid, llr_tag                    y = 74.172 to 82.620 um, below the keep-out
south   M5     97    apb_* (83 bits with apb_clk and apb_rst_n),     x = 1.020 to 40.092 um, the control corner
                     core_rst_n, scan_en, scan_in, scan_out
south   M7     1     core_clk                                        x = 135.440 um, the middle of the edge
north          0
supply  M9     2     VDD, VSS                                        the M9 straps over the whole block
======  =====  ====  ==============================================  ===========================================

The block has 285 signal pins. The M4 and M5 pins are 0.024 x 0.084 um at a
pitch of at least 0.096 um, and core_clk is 0.032 um wide and 0.4 um long.
The abstract blocks M1 to M9 over the whole outline, and chip wires end at
the pins without crossing the block. Each tile's abstract has 253 signal pins,
all on its street edge on M3 and M5, with VDD and VSS on M5.

2 Clocks and port timing
========================

The two clocks are asynchronous. Their pins and periods are given in the
following table (Murdochite-BCJR specification, section 6.2).

=========  =========================  =======  =======  ===================
Clock      Pin                        func     shift    Uncertainty (setup,
                                                        hold)
=========  =========================  =======  =======  ===================
core_clk   M7, south, x = 135.440 um  705 ps   10 ns    21 ps, 8 ps
apb_clk    M5, south, x = 30.972 um   10 ns    10 ns    21 ps, 8 ps
=========  =========================  =======  =======  ===================

core_clk enters on M7 at the middle of the south edge, over a south-row tile,
and reaches the street on M7. A balanced tree along the street feeds the
twelve tile clock pins and the heads of three delay trunks, one for each
region of the top's registers (Murdochite-BCJR specification, section 7.4).
apb_clk enters with the APB pins under the control corner. The insertion
from each clock pin to the top's registers is given in the following table
in ps, with that of a tile from its own clock pin for comparison. These are
the layout flow's own figures for the routed levels of run r19
(build/top/12_final.rpt and build/tile/12_final.rpt), not sign-off's. The
register counts include the spare flops (section 9.2).

=========  =========  ======  =====  =====  =====  =========
Level      Clock      Corner  Mean   Min    Max    Registers
=========  =========  ======  =====  =====  =====  =========
bcjr_top   core_clk   SS      312.8  303.1  315.3  927
bcjr_top   core_clk   TT      223.6  217.4  226.6  927
bcjr_top   core_clk   FF      174.1  168.9  177.9  927
bcjr_top   apb_clk    SS       97.8   96.9   98.8  161
bcjr_top   apb_clk    TT       69.2   68.4   70.0  161
bcjr_top   apb_clk    FF       53.5   52.6   54.2  161
bcjr_tile  core_clk   SS      163.2  158.3  167.5  2924
bcjr_tile  core_clk   TT      120.6  117.0  124.0  2924
bcjr_tile  core_clk   FF       96.7   93.4  100.4  2924
=========  =========  ======  =====  =====  =====  =========

In release 1.1 the tile's insertion was 160.3, 117.9 and 94.5 ps and the
top's 316.8, 226.5 and 176.3 ps on core_clk and 91.4, 65.1 and 50.4 ps on
apb_clk. The tile's tree now ends mostly at 77 clock gates rather than at
its flops. In the smaller tile of release 1.2 it is one level deeper, and
each of the top's trunks is trimmed to it (Murdochite-BCJR specification,
section 7.4).

On sign-off parasitics the top's registers see core_clk 315.0 ps (SS) and
175.6 ps (FF) after the pin. The tiles' registers see core_clk 3.2 ps later
at SS and 6.3 ps later at FF on average, and each tile lies within 9.6 ps
of the top. u_tile[0] is the furthest at both corners, 5.9 ps late at SS
and 9.6 ps late at FF (run r19, level skew). Every port budget counts from the clock at the port register
nearest the mean arrival. The chip registers that launch into the block or
capture from it must therefore see the clock of the pin delayed by this
mean insertion.

The budgets of the functional mode are given in the following table, each
driven by BUFx2_ASAP7_75t_R and loaded with 10 fF, with the worst slack in
ps over the group's ports. make port-budgets timed them on the netlist and
SPEF views of run r19 with the top's constraints, one corner in a session,
so that each clock's budgets count from its register nearest the mean
arrival at that corner (checks/views/port_budgets.tcl).

==============  ======  =================================  =========  ========
Ports           Budget  Chip side                          Setup, SS  Hold, FF
==============  ======  =================================  =========  ========
smp_*           280 ps  feeder, which abuts the west edge  201.0      9.2
llr_*           320 ps  Hamming decoder across a channel   138.5      59.2
apb_p* inputs   5 ns    APB master                         4080.1     12.6
apb_p* outputs  5 ns    APB master                         4717.7     61.1
==============  ======  =================================  =========  ========

3 Resets
========

Both resets are asynchronous and active low at the pins and are synchronized
inside, so each clock must run while its reset is low. Their minimum lengths
and releases are given in the following table (Murdochite-BCJR interface,
section 8.1).

==========  =================  ==============================================
Reset       Minimum low time   Release
==========  =================  ==============================================
core_rst_n  4 core_clk cycles  every core flop, top and tiles alike, leaves
                               reset in the same cycle, 5 core_clk cycles
                               after the pin rises
apb_rst_n   4 apb_clk cycles   the register block acts from the third
                               apb_clk rising edge after the pin rises, or
                               the fourth where the rise meets its
                               synchronizer's sampling window
==========  =================  ==============================================

The core domain enters reset at the sixth or seventh core_clk rising edge
after core_rst_n falls, as its synchronizer decides. After a core reset the
sample port stays closed until the configuration has been sent again, at most
10 apb_clk cycles after core_rst_n rises when the APB side is out of reset, and
a segment that starts while the port is closed is ignored whole. After an APB
reset the block commits the defaults by itself, and segments whose first beat
is sampled more than 6 apb_clk cycles after apb_rst_n rises use them. Either
reset may be asserted at any time, alone or with the other. Neither has a port
budget, because the constraints bound each pin's path to the first stage of
its synchronizers to one functional core period inside the block (705 ps,
or 666 ps in speed grade 1500, in func and shift alike). In release 1.6
apb_rst_n also enters a core_clk synchronizer of the commit crossing under
the same bound, so the pin must reach both the control corner's apb_clk and
core_clk flops within one core period.

At power-up both resets must be asserted (interface, section 8.4). The core
then takes no configuration until apb_rst_n has risen, whichever reset
rises first, and the first segment uses the defaults. An APB side that was
never reset cannot be told from one that was, so a power-up during which
apb_rst_n stays high is outside what the block can mend.

4 Scan
======

scan_en high shifts every chain and opens every clock gate, and both clocks
then run at 10 ns. scan_en must change only between shift and capture, and
must then be held for at least one shift period. The chains are given in the
following table. Their lengths were measured by the scan shift check (make
scan-shift) in the make signoff of run r19, on build/top/final.v with
build/tile/final.v in every engine. It traces each chain from scan_out back
to scan_in and then shifts a random pattern through all of them in
simulation. Each of the netlist's 36,023 flops is on a chain, and the 153
spare flops are left off (section 9.2). An inverted chain returns the
complement of what entered it.

=====  ==========  ===========  ========  =============================  =====  ========
Chain  Input       Output       Clock     Contents                       Flops  Polarity
=====  ==========  ===========  ========  =============================  =====  ========
0      scan_in[0]  scan_out[0]  core_clk  tile chain 0, u_tile[0] to 11  8736   direct
1      scan_in[1]  scan_out[1]  core_clk  tile chain 1, u_tile[0] to 11  8736   direct
2      scan_in[2]  scan_out[2]  core_clk  tile chain 2, u_tile[0] to 11  8736   direct
3      scan_in[3]  scan_out[3]  core_clk  tile chain 3, u_tile[0] to 11  8736   direct
4      scan_in[4]  scan_out[4]  core_clk  the top's core_clk flops       918    direct
5      scan_in[5]  scan_out[5]  apb_clk   the top's apb_clk flops        161    inverted
=====  ==========  ===========  ========  =============================  =====  ========

A tile's own chains hold 728 flops each, all four direct (scan_chains in
flow/tile/settings.tcl), and the top stitches only its own flops into
chains 4 and 5 (scan_chains in flow/top/settings.tcl). In release 1.1 the
chains held 9168, 9168, 9168, 9156, 813 and 161 flops, with chains 3 and 4
inverted. In shift mode every scan port has a budget of 5 ns. In the
functional mode, where the chains carry no data, scan_in[4:0] and
scan_out[4:0] take the sample and LLR budgets, and scan_in[5] and
scan_out[5] take the APB budget.

5 Supply
========

The block is fed from the chip's bumps directly over it, through its own grid
on M6 to M9, with M8 and M9 for supply only. In the sign-off of run r19 it
drew 65.85 mW, with each tile counted at the 4.983 mW of the tile's own
sign-off.

5.1 Bumps
---------

The grid was designed and analysed for the bump plan in the following table,
from flow/top/settings.tcl and flow/top/bump_sources.tcl.

===========  ==================================================================
Item         Plan
===========  ==================================================================
pitch        40 um in both directions (bump_pitch)
pad          16 um (bump_pad)
grid         7 columns from x = 15.432 um and 4 rows from y = 8.1 um, centred
             on the die
nets         VDD and VSS alternating in both directions, VDD at the south-west
             bump, so each rail's nearest bumps are 56.6 um apart
keep-out     no pad reaches into it, which leaves out the bump at
             (255.432, 128.1) um
count        27 bumps, 14 VDD and 13 VSS
feed points  every 4 um across each pad (bump_feed_step) on each M9 strap of
             its rail under the pad where the strap runs, 124 VDD and 118
             VSS, since the pads of the south and north rows reach within
             0.1 um of the die's edges and the straps beside the keep-out
             end 2 um short of it
===========  ==================================================================

make bumps writes the feed points into signoff/bcjr_top.bumps.toml from these
settings and m9_straps, and sign-off takes them as the top's supply sources.
The file must be rebuilt whenever the bump plan or the M9 straps change.

5.2 Drop budget
---------------

The specification's static IR drop limit of 3% per rail is divided between the
levels, because their drops add. The shares follow the measured parts of the
drop (Murdochite-BCJR specification, section 7.3) and are given in the
following table.

=====  =====  ===============================================================
Level  Share  Measured from
=====  =====  ===============================================================
tile   1.0%   the tile's own M5 supply pins
top    2.0%   the bumps, to the top's cells and to the tiles' supply pins
=====  =====  ===============================================================

The chip's grid must place the bumps where signoff/bcjr_top.bumps.toml
puts them (section 5.1), landing on the block's M9 straps, and must hold
every bump at 0.7 V (VDD) and 0 V (VSS), the supplies at which the drop is
analysed. The chip's own drop up to the bumps is outside the block's 3%.

The drops measured on the layout of run r19 are given in the following
table. The level rows are sign-off's. The block row is the block drop check
(checks/ir/block_drop.py), which solves the top's grid with each tile site
drawing its current from the tile's own run and then each tile behind its
sites, at every tile cell. Solved as one network, the top and the twelve
tiles give 0.92% and 0.89% at the worst tile cell.

=====================  =====  ======  ======
Part                   Limit  VDD     VSS
=====================  =====  ======  ======
tile                   1.0%   0.53%   0.47%
top                    2.0%   0.96%   1.44%
top at the band sites  2.0%   0.74%   0.86%
block, at tile cells   3%     1.10%   1.12%
=====================  =====  ======  ======

The tile's worst VDD point lies at the west end of its pin edge, at the
input buffer of a sample pin, and its worst VSS point at a clock leaf in
the middle of the core. The top's worst points lie at an output buffer of
the LLR ports at the east edge (VDD) and an input buffer of the sample
ports at the west edge (VSS). At the block's worst tile cell the two levels
add about equal parts. In u_tile[8] these are 4.11 mV from the top and
3.61 mV from the tile on VDD. In release 1.1's outline (run r17) release
1.2 gave 0.78% and 0.70% in the tile, 0.91% and 1.34% at the top and 1.50%
and 1.40% at the tile cells, and release 1.1 gave 0.65% and 0.70% in the
tile, 1.00% and 1.35% at the top, 1.67% and 1.66% at the band sites and
2.05% and 2.06% at the tile cells.

These drops are judged at the workload's average power. Section 13 holds
the same limits at the workload's busiest cycle, at both grades.

5.3 Grid
--------

The grid is set by the layout settings in the following table, whose widths,
pitches and offsets stand in the settings files.

===========================  =====  ====================================================
Setting                      Layer  Use
===========================  =====  ====================================================
m9_straps                    M9     VDD and VSS straps over the whole block, which are
                                    its supply pins and carry the bumps
m8_straps                    M8     straps between M9 and M7
m7_straps                    M7     straps across the block, which feed the M6 straps
                                    and, through stacked vias to the M2 rails, the
                                    cells of the street and the corners, with the
                                    core_clk pin left in a gap
m6_straps                    M6     strap pairs over each tile, 0.288 um wide, fed from
                                    M7 and landing on the tile's supply pin sites
street_band                  M6     the 6 um band along each row's street edge that is
                                    kept for the sample broadcast
m6_band_straps               M6     the one pair at the band's pin site, 0.16 um wide
supply_pin_layer (tile)      M5     the tile's supply pins (flow/tile/settings.tcl)
supply_pin_sites (tile)      M5     where the tile's supply pins are drawn on its M5
                                    straps (flow/tile/settings.tcl)
===========================  =====  ====================================================

The tile has six M5 strap pairs 6.912 um apart, centred on its core. Its
supply pins are drawn only at the sites where the top's M6 pairs land: every
2.7 um from 5.96 um to 59.96 um, with one more site at 3.3 um over the port
registers in the band. Each site holds one strap of either net,
because VDD and VSS swap between the two tile rows, and the straps stay whole
inside the tile. The top places one M6 pair on each site, narrowed to 0.16 um
in the band. With whole-length pins the top's analysis drew each tile's
current at the middle of its pins, where most of the top's drop of run r06
lay (Murdochite-BCJR specification, section 7.3).

6 Keep-out and street
=====================

6.1 Keep-out
------------

A 40 x 40 um keep-out at the north-east corner (x = 230.864 to 270.864 um,
y = 96.2 to 136.2 um) is reserved for the module's process and temperature
monitor. The layout blocks it for placement and on every routing layer from
M1 to M9, puts no supply shape or bump over it, and places no pin along its
edges (flow/top/2_floorplan.tcl and 3_pdn.tcl). The M8 and M9 straps end
2 um short of it, the spacing that their 2 um width needs. The abstract obstructs the
keep-out on every routing layer, Pad included, and the views trial found
it so on the release 1.2 views (section 8).

6.2 Street
----------

The two tile rows face each other across a street of 12 um
(y = 62.1 to 74.1 um) that runs the full width of the block. It is the only
channel between tiles, since the tiles abut within a row. The abstract covers
it, and the chip never routes there. What runs in the street is given in the
following table (Murdochite-BCJR specification, section 7.2, and
net_layer_plan in flow/top/settings.tcl).

===============================  ==================================================
Contents                         Layer
===============================  ==================================================
input register and distributor   cells at the west end
sample broadcast, 151 nets       M6 over the street and a 6 um band along each
                                 row's street edge, with repeaters
LLR OR chain, 89 bits            M4, ORed at each tile pair toward the output
                                 register below the keep-out
seg_sel and eng_en to each tile  M4
core_clk tree                    M5 to M7
supply of the street's cells     M7 straps with stacked vias to the M2 rails
===============================  ==================================================

Only nets whose pins lie two tiles or more apart are held to these layers,
and the router places the shorter hops. Outside the block the feeder abuts
the west edge. The LLR budget leaves 320 ps outside the block for the wire
across the channel to the Hamming decoder and for its input.

7 LLR pair order
================

Each 10-bit LLR pair holds the LLR of the left Gray bit in bits 9:5 and that
of the right Gray bit in bits 4:0, with symbol m of a beat in llr_data bits
10m+9:10m (Murdochite-BCJR interface, section 3). The Gray code of a symbol d
is 00, 01, 11, 10 for d = 0 to 3, left bit first, and a positive LLR favours
0. This order is the block's definition and must be agreed with the owner of
the Hamming decoder, whose input mapping has to match it. A decoder that reads
the pair the other way exchanges symbols 1 and 3 and shows no other sign of
the fault.

8 Hand-off views
================

make views writes the views of both levels from their final layouts into
build/tile/views and build/top/views (make eco into build/eco/views, and
make g1500 into build/g1500/tile/views and build/g1500/top/views). The
top's views are given in the following table, and the tile has the same
set with the prefix bcjr_tile.

===========  =============================================  ====================================
View         File                                           Written
===========  =============================================  ====================================
abstract     bcjr_top.lef                                   in one session on the final database
netlist      bcjr_top.v                                     in the same session
parasitics   bcjr_top.spef                                  in the same session
timing       bcjr_top_SS.lib, bcjr_top_TT.lib,              each corner in a session of its own,
             bcjr_top_FF.lib                                from the SDC without input drivers
constraints  bcjr_top.sdc                                   from the top's constraints, with the
                                                            grade's core period fixed in them
layout       bcjr_top.gds                                   by merging the final DEF with the
                                                            cell and tile GDS
===========  =============================================  ====================================

Each corner has its own session because with several corners loaded every
view took the slow corner's clock to output. The drivers are left out
because a driver on the clock port would be counted into every arc. The SDC
takes its mode from SIGNOFF_MODE (func or shift) and sources the sign-off
command's sdc.tcl for at_mean_arrival. A chip session that reads it needs
that file too.

The timing model is written without the constraints' on-chip variation, so
each view is then bounded by its own layout (run r11). The routed netlist
and the SPEF view are timed with the level's constraints and derates, the
model with the same constraints in a wrapper, and each port's arcs move until
the view gives no port more slack than the layout, less 0.5 ps. The
comparison counts from the clock at the level's clock pin with the clock
propagated, as a chip times the view. The views must therefore be timed with
at least the block's 5% derates, which apply to their delay arcs as to every
cell, and the tile's views inside the top are derated so. The SPEF view is
extracted as sign-off extracts, with the platform's via resistances. The
top's reset inputs have no arc in the view: the SDC times them with a
max-delay exception of one functional core period to their synchronizers
(section 3).

make views-trial reads the views as a user of the block would (checks/views).
It ran on the views of run r19 itself. Every trial passes: both levels'
abstracts, timing views against the port budgets and against the
signed-off layout, netlists and GDS. Every port of both levels reads at
least 0.43 ps less slack in its view than in the layout at SS and FF. The
SPEF and SDC views were not read as a chip would, and the abstract was not
placed or routed in a chip.

8.1 Committed views
-------------------

make handoff copies the views that a chip takes from the build into
build/handoff, one folder for each release, and make handoff-update copies
them into handoff/, which is committed. Each folder holds every level's
abstract, timing views at SS, TT and FF and constraints, and a manifest
(manifest.sha256) with the sha256 of those and of each level's routed
netlist, GDS and SPEF, which are too large to commit. The GDS and SPEF are
written with their dates cleared, so that the same layout gives the same
bytes. The files that a chip takes are given in the following table.

=====================================  ==========================================  ================================
File                                   Use in the chip                             Release 1.6 / grade 1500
=====================================  ==========================================  ================================
bcjr_top/bcjr_top.lef                  placement and routing of the block          handoff/release_1_6, handoff/g1500
bcjr_top/bcjr_top_SS.lib, _TT, _FF     timing of the block at each corner          both
bcjr_top/bcjr_top.sdc                  timing inside the block (with sign-off's    both
                                       sdc.tcl)
bcjr_tile/bcjr_tile.lef, _SS.lib,      the tile inside the block, for flat          both
_TT.lib, _FF.lib, .sdc                 timing with the routed netlists and SPEF
manifest.sha256                        the sha256 of every view, those under       both
                                       build/ included
=====================================  ==========================================  ================================

The routed netlists (bcjr_top.v, bcjr_tile.v), the GDS for the chip's
merge and the SPEF come from make, and the manifest proves them. The
netlists are not committed because the repository holds no netlist, GDS or
SPEF. Release
1.2's own top (build/top/views) is superseded by the top of release 1.6
(build/eco/views), whose views are the ones in handoff/release_1_6; its
tile views are release 1.2's. Sign-off's rebuilt check holds every committed file to the
view that the whole run has just built, Liberty figures within 1% or 0.5 ps
and every other file token for token, at all five configurations (release
1.2's top checks the tile views that it places).

9 Release 1.2 at the boundary
=============================

9.1 Outline, tile pins and views
--------------------------------

Release 1.2 takes a smaller outline: the block is 270.864 x 136.2 um where
release 1.1's was 289.008 x 144.84 um, and each tile 38.448 x 62.1 um where
it was 41.472 x 66.42 um (Murdochite-BCJR specification, section 8.2). The
block's pins keep their sides, layers and order. The west and east pins
moved down with the street, core_clk moved to the middle of the shorter
south edge (x = 135.440 um), and apb_clk lies at x = 30.972 um. The tile
keeps its 253 signal pins on its street edge in the same order, and its
LLR, scan_out, core_clk and core_rst_n pins moved west to fit the narrower
tile. The bumps, the keep-out and the street moved with the outline
(sections 5.1 and 6).

The beat timing at the tile pins also changed. seg_sel, seg_beat and
seg_abort now reach the tile one cycle ahead of seg_data, seg_tag, cfg_ref
and cfg_shift, and the tile writes the data from its pins straight into the
bank that the registered control names (Murdochite-BCJR interface, section
11). The tile's clock insertion is 163.2 ps at SS (section 2), where release
1.1's was 160.3 ps, and the top's trunks are trimmed to it.

The tile views and the top of one release must therefore be used together.
A release 1.1 tile under a release 1.2 top, or the reverse, does not fit
the outline, takes each beat's data in the wrong cycle, and leaves the
top's trunks off the tile's insertion. The block's own ports, budgets and
pin sides are unchanged, and the segment latency at its ports stays 92
cycles. The chip must take the abstract of the same release as the netlist
and GDS, and give the block its new outline and bumps.

9.2 Spare cells
---------------

Both levels hold spare cells for changes in the metal layers alone, about
1% of their placed cells (Murdochite-BCJR specification, section 7.5). The
spares of run r19 are given in the following table, as counted in each
level's final DEF.

=====  ==================================================  =====  =====  ======
Level  Gates                                               Flops  Ties   Groups
=====  ==================================================  =====  =====  ======
tile   96: NAND2x1, NOR2x1, INVx1, BUFx2, AOI22x1,         12     24     12
       OAI22x1, AO22x1, XOR2x1, 12 of each
top    45: NAND2x1, NOR2x1, INVx1, AO22x1, XOR2x1,         9      9      9
       9 of each
=====  ==================================================  =====  =====  ======

Every spare input is tied low and every spare flop is clocked by core_clk,
so the spare flops are counted in the insertion table of section 2 and are
left off the scan chains. The spares are named spare_GROUP_CELL and their
ties spare_GROUP_tie_K. A change that uses them alters the layout, so the
views, netlist and GDS must then be written again and handed off together.

9.3 Release 1.3
---------------

Release 1.3 adds the metal revision field INFO[15:12], which reads 1, where
release 1.2 reads 0 (Murdochite-BCJR interface, section 5.2). Software tells
the two releases apart by that field. The change uses spare_0_nand2x1,
spare_0_invx1 and spare_0_ao22x1 of the top's control corner and changes M1,
V1, M2, V2 and M3 alone. Nothing else at the boundary moved: the ports,
pins, pin order, outline, placement, base layers, clock tree and every layer
from V3 up equal release 1.2's, by sign-off's frozen check on the ECO top
(run r22), and the tile is release 1.2's. The hand-off views of release 1.3
are those of the ECO top, written again from its database by make eco into
build/eco/views, with the tile's views of release 1.2. The port budgets of the ECO top's views (make eco-checks, run r22) equal
release 1.2's on every sample, LLR, reset and clock port. The APB ports move
by at most 0.85 ps of setup and 11.5 ps of hold at SS (0.33 and 3.9 ps at FF),
since apb_paddr now also reaches apb_prdata[12] through the spares, and their
least hold slack is 39.9 ps at SS and 12.6 ps at FF. The scan ports move by
under 0.4 ps. The clean build of run r23 gave the same budgets to the last
digit. The views trial on these views (make views-trial-eco, run r23) passed
every trial, and found the abstract byte for byte release 1.2's, every
timing view's pins, directions and bus types equal to release 1.2's, and
the netlist's ports equal. Nine input pins, apb_clk, apb_paddr[2] and [3],
apb_pwdata[7], scan_en and scan_in[0] to [3], changed their capacitance by
at most 0.0025 fF, from the coupling of the rerouted nets near them.

9.4 Tile output load
--------------------

Release 1.2's tile is timed with 10 fF on every output, an estimate made
before the top was laid out. In the top the nets are heavier on one tile:
in release 1.2's top sign-off parasitics (run r28) the worst net that a
tile output drives holds 20.5 fF, on u_tile[0]'s LLR outputs, whose street
wires run to the collector chain, and in every other tile at most 12.7 fF.
Flat timing, which times every tile's own cells into the top's extracted
nets, keeps +20.9 ps on the tile's side of the worst output path at SS
(run r28), so the heavier load is covered in the block as handed off. A
chip that reuses the tile's views elsewhere must load its outputs with no
more than 10 fF, or time them flat as above. Speed grade 1500 takes the
measured load into its tile's budget (section 12.3).

9.5 Release 1.6
---------------

Release 1.6 changes the top's two reset crossings (Murdochite-BCJR
specification, section 6.3). The commit crossing takes a set only after it
has seen the request low while the apb_rst_n pin, synchronized into
core_clk, read high. A core reset that ends before the APB side's flops act
on apb_rst_n at power-up therefore no longer lets the core take a set that
nobody committed. The snapshot crossing keeps the counter snapshot and its
fail flag still while the APB side answers from them, through a short core
reset too, so a counter read that such a reset cuts returns a complete
snapshot, or apb_pslverr with data 0, whatever the layout's delays. The tops
of releases 1.2, 1.3 and 1.4 have both faults.

Both tops are synthesized and laid out again from release 1.2's sources
with the patches of eco/: every patch at 1.418 GHz (release 1.3's metal
revision field and the crossings), and the crossings' patch alone in the
grade. Their pins are placed from the pin plan that release 1.2's
floorplan writes, and sign-off's frozen check holds the ports, pin shapes,
pin order and outline to release 1.2's routed top. Each abstract is byte
for byte release 1.2's, so a chip takes either top in release 1.2's place.
The top's timing views, netlist, GDS and SPEF change with its layout (a
port's capacitance by up to about 0.05 fF), and the tile views of both
grades are unchanged.

INFO reads as before: 0x0000100C at 1.418 GHz, with metal revision 1 as in
release 1.3, and 0x0000000C in the grade. The field therefore does not
tell release 1.6 from release 1.3, because the mend is not metal-only and
adds no register.

10 Loop-slack table
===================

The loop-slack table is part of the hand-off, in runs/loop_slack.rst (Loop
slack of the recursion engines). make loop-slack writes it with
checks/loop_slack.tcl from flat timing at SS in func mode, with every tile's
netlist and extracted parasitics linked into the top. The table now comes
from the sign-off netlists and parasitics of run r19. Every forward loop has
+36.5 ps and every backward loop +41.5 ps of slack, which makes +36.5 ps the
worst of the 24 loops. In release 1.1 the figures were +35.7 ps and
+34.1 ps.

11 Estimates
============

The following figures rest on an estimate or a model.

* The block's power of 65.85 mW (run r19) takes its activity from a
  simulation without cell delays, so glitch power is left out.
* Each tile counts in the top's power and drop with the 4.983 mW of the
  tile's own sign-off in run r19, drawn evenly at its supply pin sites. The
  block drop check draws it at each site as the tile's own run does.
* The bumps are modelled as feed points on the M9 straps under each pad, held
  at ideal supplies, without the resistance of the bump or the chip.
* The IR drop is static only, at the workload's power. No dynamic drop was
  analysed.
* The clock insertion of section 2 is the layout flow's own timing of run
  r19, with sign-off's named where given.
* One set of RC rules serves extraction at the slow and the fast corner, so
  the SS, TT and FF parasitics are one file (sign-off of run r19).
* The timing views were compared with the layout in the functional mode at
  SS and FF only (section 8).

12 Speed grade 1500
===================

Speed grade 1500 is release 1.2's RTL built again at a functional core
period of 666 ps (1.5 GHz). Its top's outline, pins, keep-out, bumps and
layer use are release 1.2's, and make g1500-boundary finds its LEF byte for
byte release 1.2's, with every pin, direction and bus type equal, so a
chip places it where release 1.2 stands and reads new timing views only.
Its views are build/g1500/top/views and build/g1500/tile/views, written as
section 8 gives, and its figures below come from run r30.

12.1 Clocks and bounds
----------------------

core_clk runs at 666 ps in func and 10 ns in shift, apb_clk at 10 ns, with
the uncertainties of section 2. The hand-off SDC has 666 ps fixed in it and
needs no variable. The reset pins and both clock crossings are bounded by
one functional core period, 666 ps, in func and shift alike (705 ps in
release 1.2 and 1.3). The crossings keep their handshakes and their latency
in apb_clk cycles.

The following table gives sign-off's mean insertion from each clock pin to
the registers at the ports of each level, in ps.

=========  =========  =====  =====  =====
Level      Clock      SS     TT     FF
=========  =========  =====  =====  =====
bcjr_top   core_clk   323.9  232.9  182.1
bcjr_top   apb_clk     95.1   67.6   52.4
bcjr_tile  core_clk   162.1  120.1   96.4
=========  =========  =====  =====  =====

The tiles' registers lie within 11.6 ps of the top's at SS and 8.0 ps at
FF (level skew), against the limit of 30 ps.

12.2 Port budgets
-----------------

The port budgets keep their absolute values, because the feeder, the
channel to the decoder and the APB master are unchanged. make port-budgets
timed them on the grade's netlist and SPEF views with 666 ps, and the
following table gives the worst slack of each group in ps.

==============  ======  =========  ========
Ports           Budget  Setup, SS  Hold, FF
==============  ======  =========  ========
smp_*           280 ps  94.3       26.0
llr_*           320 ps  123.8      53.1
apb_p* inputs   5 ns    4089.3     9.3
apb_p* outputs  5 ns    4714.9     61.2
==============  ======  =========  ========

Inside the block the grade's tile takes inputs at the pin by 450 ps, as
release 1.2's does, and an output delay of 535 ps where release 1.2's has
555 ps, with 25 fF on every output where release 1.2's has 10 fF
(Murdochite-BCJR specification, sections 12.3 and 12.5). The load is the
worst net that a tile output drives in the grade top's sign-off
parasitics, 21.3 fF in run r28, rounded up, and make tile-load checks it
on each sign-off run: in run r30 the worst is 23.1 fF, on u_tile[0]'s
llr_data[73]. The loop-slack table of the grade is
runs/loop_slack_g1500.rst, with every loop at least +21.5 ps.

12.3 Pins and synthesis
-----------------------

The top's pins are placed by the pin placer from the synthesized netlist,
so a new synthesis of the top moves them: synthesized at 666 ps, 169 of
its 285 signal pins moved (run r27). The grade keeps release 1.2's
abstract only because its top is synthesized at release 1.2's period,
705 ps, and its layout repaired to 666 ps, so its netlist, pins and LEF
are release 1.2's. That holds for this release, and no pin changes in it.
A later change that synthesizes the top again keeps the abstract only
with a fixed pin plan, which the flow does not yet have.

13 Power and drop at the busiest cycle
======================================

The figures in this section come from the final netlists and layouts of
run r31, which are those of run r30 (release 1.3, which is release 1.2's
tile under the ECO top, and speed grade 1500's top of release 1.4), with
sign-off's own parasitics, on the workload that sign-off's power check runs
(test=workload, 741 segments at 705 ps and 800 at 666 ps). Release 1.6 laid
both tops out again (section 9.5), and its figures are given in the
release notes (sections 1.2 and 1.4) as far as run r32 measured them. By
make corner-power in run r32 the block draws 57.38 (2.53), 65.93 (0.37)
and 86.66 (0.23) mW at SS, TT and FF at 1.418 GHz, and 64.84 (3.56), 73.65
(0.52) and 96.74 (0.33) mW in the grade, with the leakage in parentheses,
built as the table below is built.The busiest-cycle search
and the drop at the busiest cycle (sections 13.2 to 13.4) were not
completed on the new tops in run r32, so their figures below are those of
release 1.3's and release 1.4's tops.

13.1 Power at every corner
--------------------------

Sign-off's power check runs at the typical corner unless [power] corner
names another. In run r31 every power log reads the TT Liberty files of
the three thresholds and the TT parasitics, and every report states
corner TT. Each level was run again with the power check alone at SS
(0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), by
signoff/NAME_corner.toml with -D corner=NAME.

At the top, the tile's Liberty view carries no power, and sign-off counts
every tile with the power of the tile's own sign-off run, which is at TT
(4.983 mW in release 1.3 and 5.586 mW in grade 1500), at every corner. The
top's power_mw at SS and FF therefore mixes corners (64.773 mW and
67.615 mW in release 1.3). The top rows below give the top's own cells
(power_mw less macro_power_mw), and each block row is the top's own cells
and twelve times the tile at the same corner. The leakage is part of the
total.

The power at each corner is given in the following table.

======  =====  ======  ========  ==========
Level   Grade  Corner  Total mW  Leakage mW
======  =====  ======  ========  ==========
tile    1.3    SS         4.361      0.2028
top     1.3    SS         4.981      0.1093
block   1.3    SS        57.314      2.5435
tile    1.3    TT         4.983      0.0296
top     1.3    TT         6.060      0.0153
block   1.3    TT        65.852      0.3701
tile    1.3    FF         6.560      0.0186
top     1.3    FF         7.823      0.0095
block   1.3    FF        86.547      0.2327
tile    1500   SS         4.939      0.2802
top     1500   SS         5.626      0.1279
block   1500   SS        64.893      3.4908
tile    1500   TT         5.586      0.0409
top     1500   TT         6.825      0.0189
block   1500   TT        73.855      0.5095
tile    1500   FF         7.350      0.0255
top     1500   FF         8.825      0.0120
block   1500   FF        97.020      0.3180
======  =====  ======  ========  ==========

Leakage is highest at SS, whose libraries are characterized at 100 C. The
grade's block at FF (97.0 mW) lies above the 94 mW goal of the grade's top,
which sign-off judges at TT (73.9 mW). make corner-power repeats the table
(build/power_runs/corners).

13.2 Busiest cycle
------------------

The busiest cycle of each level was found in two steps: an estimate of
every cycle's power from a simulation of the netlists, then sign-off's
power check over a one-cycle window of the best candidates.

The workload was run on both levels' sign-off netlists, all twelve tiles as
gates, in the simulator with the kit's cell models (10 ps of delay on each flop
output), which wrote every net to a VCD. The toggles of each net were
counted per time step, as sign-off counts them, and each instance's power
in the average sign-off run (power/instances.tsv) was shared over its
toggles. Switching power, and the internal power of cells without a clock,
go on the output toggles. The internal energy of a clocked cell per clock,
data and output toggle was fitted over all cells of its type (non-negative
least squares) and scaled to each instance's own internal power. Tiles 1
to 11 take u_tile[0]'s energies. The sums per cycle give the estimate, and
the four highest cycles of each level were run in sign-off.

A cycle is a rising core_clk edge, all it launches and the falling edge
after it. Sign-off counts a toggle at t when from_ns < t <= to_ns and
refuses a window shorter than the period in floating point, so each window
runs from the falling edge before the rising edge to the falling edge after
it, with 0.5 ps more, in which no event of the 1 ps simulation falls.

A first estimate charged all of a clocked cell's internal power to its
clock pin. It put the tile's busiest cycle at 10.77 mW (cycle 2284, the
sample buffer loading a segment), where sign-off gave 7.332 mW. The sample
buffer's registers sit behind clock gates and spend most of their internal
power on data toggles while their clock is stopped. With the fitted split,
the estimate lies within 0.9% of sign-off on the tile and within 2.8% at
the top on the 27 cycles that both give (the first estimate's candidates
and the second's), as the following table shows.

=====  =====  =====  ===========  ===========  =====
Level  Grade  Cycle  Estimate mW  Sign-off mW  Error
=====  =====  =====  ===========  ===========  =====
tile   1.3     2211        7.550        7.486  +0.8%
tile   1.3     2105        7.502        7.469  +0.4%
tile   1.3      824        7.497        7.432  +0.9%
tile   1.3     2354        7.469        7.421  +0.6%
tile   1.3     2284        7.359        7.332  +0.4%
tile   1.3      844        7.206        7.175  +0.4%
tile   1.3     3148        7.080        7.049  +0.4%
tile   1.3     2236        7.025        7.004  +0.3%
tile   1500    1103        8.326        8.301  +0.3%
tile   1500    2428        8.299        8.264  +0.4%
tile   1500    2085        8.284        8.253  +0.4%
tile   1500    1798        8.255        8.236  +0.2%
tile   1500    1630        7.975        7.945  +0.4%
tile   1500    1918        7.966        7.942  +0.3%
tile   1500    1102        7.979        7.941  +0.5%
tile   1500    3358        7.611        7.595  +0.2%
top    1.3     2507        7.533        7.549  -0.2%
top    1.3      883        7.491        7.510  -0.3%
top    1.3      787        7.440        7.460  -0.3%
top    1.3     2940        7.405        7.444  -0.5%
top    1.3     1026        7.401        7.438  -0.5%
top    1.3      783        7.446        7.245  +2.8%
top    1500    3397        8.521        8.544  -0.3%
top    1500    3157        8.450        8.472  -0.3%
top    1500    1328        8.329        8.370  -0.5%
top    1500    2721        8.525        8.307  +2.6%
top    1500    2481        8.429        8.206  +2.7%
=====  =====  =====  ===========  ===========  =====

The busiest cycle of each level is given in the following table, with
sign-off's power on its window against sign-off's power on the whole
workload. At the top the power is the top's own cells.

=====  =====  =====  ========  =========  =======  ========  =====
Level  Grade  Cycle  From ns   To ns      Busiest  Workload  Ratio
                                           mW       mW
=====  =====  =====  ========  =========  =======  ========  =====
tile   1.3     2211  1558.402  1559.1075    7.486     4.983  1.502
top    1.3     2507  1767.082  1767.7875    7.549     6.060  1.246
tile   1500    1103   734.265   734.9315    8.301     5.586  1.486
top    1500    3397  2262.069  2262.7355    8.544     6.825  1.252
=====  =====  =====  ========  =========  =======  ========  =====

Every cycle outside the four candidates has a lower estimate than the
fourth. On the tile the estimate lies above sign-off on every cycle run,
and no other cycle can then exceed the chosen one. At the top the estimate lies
up to 0.5% below sign-off where it errs low, and the fourth candidate's
estimate lies 1.4% (release 1.3) and 1.3% (grade) below the chosen
cycle's sign-off power.

Sign-off counts u_tile[0] at the tile and each tile at a fixed figure at the
top. The block's busiest cycle therefore rests on the estimate alone. It is
cycle 737 (519.232 to 519.9375 ns) in release 1.3, at 83.33 mW against 65.68
mW over the workload (ratio 1.269), and cycle 1851 (1232.433 to 1233.0995
ns) in the grade, at 93.35 mW against 73.69 mW (ratio 1.267). The tiles peak
in different cycles, and no cycle has every tile at its busiest. The
estimated busiest cycles of the twelve tiles lie between 7.428 and 7.746 mW
in release 1.3 and between 8.289 and 8.574 mW in the grade.

The drop below therefore takes a conservative block: the top's own cells
at their busiest cycle and every tile at the highest of the twelve tiles'
busiest cycles. That tile figure is the estimate's highest, scaled by
sign-off over the estimate on u_tile[0]'s busiest cycle (7.681 mW in
release 1.3 and 8.548 mW in the grade). The block then draws 7.549 mW and
twelve times 7.681 mW, 99.73 mW (1.514 times the workload's 65.85 mW), in
release 1.3, and 8.544 mW and twelve times 8.548 mW, 111.12 mW (1.505
times 73.86 mW), in the grade.

13.3 Drop at the busiest cycle
------------------------------

Each level was analysed by sign-off's power and ir checks on its busiest
cycle (signoff/NAME_busiest.toml). The top's configuration sets every tile
to the tile figure above (power.macro_mw), and the top's grid then carries
the conservative block, which no cycle of the workload reaches. The tile's
run gives the current of each of its supply pin sites at u_tile[0]'s
busiest cycle. The block drop check (section 5.2) then solved each tile
cell on those two runs. The drops are given in the following table,
against each level's share of the 3% (section 5.2) and the block's 3%.

=========================  =====  ==============  ==============  ==============  ==============
Part                       Limit  1.3 workload    1.3 busiest     1500 workload   1500 busiest
                                  VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS
=========================  =====  ==============  ==============  ==============  ==============
tile                       1.0%   0.529%  0.466%  0.562%  0.530%  0.566%  0.427%  0.543%  0.512%
top                        2.0%   0.964%  1.439%  1.462%  1.649%  1.025%  1.573%  1.823%  1.594%
block, at tile cells       3%     1.103%  1.122%  1.198%  1.231%  1.185%  1.210%  1.316%  1.394%
block, coupled             3%     0.915%  0.893%  1.094%  1.191%  1.001%  0.972%  1.196%  1.248%
top cells, block check     3%     0.992%  1.501%  1.502%  1.716%  1.071%  1.671%  1.889%  1.695%
=========================  =====  ==============  ==============  ==============  ==============

The workload columns are sign-off's own runs of run r31 and the block drop
check on them (make block-drop in make signoff and make g1500-checks). The busiest columns are the runs in
build/power_runs/cycles/GRADE/drop, where the top draws 99.73 mW in release
1.3 and 111.12 mW in the grade.

At the busiest cycles every figure holds its limit at both grades, and the
block holds at most 1.394% of the 3% at every tile cell. The closest to its
share is the grade's top on VDD (1.823% of 2.0%), at an LLR output buffer on
the east edge (output2265), where the top draws 1.50 times its workload
power.

The worst points are local: input buffers at the tile's pin edge and a
clock leaf in the tile, and input and output buffers at the top's west and
east edges. Their drop follows their own neighbours' current more than the
level's total, and the tile's figures barely move at 1.50 times its power.
The busiest cycle of a level's total is therefore not the cycle of highest
drop at every point. At the grade's tile the workload run's worst VDD
point (0.566%) reads higher than the busiest cycle's (0.543%).

The search was repeated on u_tile[0]'s cells within 10 um of the worst
point of the tile's workload run, on its worse rail (VDD, at the input
buffers of the sample pins at the west end of the pin edge, 607 cells in
release 1.3 and 648 in the grade). These cells draw 0.292 mW over the
workload (0.320 mW in the grade) and 0.30 mW in the tile's busiest cycle,
but 0.495 mW in cycle 1228 (865.387 to 866.0925 ns) and 0.542 mW in the
grade's cycle 1342 (893.439 to 894.1055 ns). Sign-off's power and ir
checks on that local cycle (signoff/NAME_local.toml) and the block drop
check with the top's busiest run give the figures in the following table.
Every tile there draws the top's tile figure above, spread over its pin
sites as in the local cycle.

====================  =====  ==============  ==============
Part                  Limit  1.3 local       1500 local
                             VDD     VSS     VDD     VSS
====================  =====  ==============  ==============
tile                  1.0%   0.604%  0.554%  0.707%  0.567%
block, at tile cells  3%     1.664%  1.851%  1.754%  1.904%
block, coupled        3%     1.399%  1.464%  1.499%  1.513%
====================  =====  ==============  ==============

The tile's local cycle, at 6.436 mW in release 1.3 and 7.527 mW in the
grade, sets the tile's and the block's highest figures, which still hold
their limits at both grades. Only the worst point of each tile's workload
run was searched this way, and another point with a local cycle of its own
is not covered. A maximum over cycles at every point was not computed.

The check is make busiest-drop (make g1500-busiest-drop for the grade),
which runs the sign-off checks on the three configurations of the grade, the
block drop with each tile run and then checks/power_cycle/busiest_check.py
on every figure (20 passed, 0 failed at both grades). It failed as it must
on five bad inputs at both grades (make busiest-drop-test): a tile limit of
0.01%, a cut report, a missing block drop log, a top that drew the tiles at
the workload's average and a tile run one cycle off the chosen one.

13.4 What a one-cycle window leaves out
---------------------------------------

The static analysis draws each cell's mean current over the cycle. The
grid's resistance, taken as the worst drop over the level's current at the
busiest cycle, and the level's capacitance give a time constant, as the
following table shows. The capacitance is the extracted wire capacitance
and the Liberty input capacitance of the cells at TT (make
level-capacitance). It leaves out the cells' own diffusion and well
capacitance, so the time constant is an estimate on the low side.

=====  =====  =======  =======  ==========  ===========  ========  ======
Level  Grade  Drop mV  Current  Resistance  Capacitance  Constant  Period
                       mA       mohm        pF           ps        ps
=====  =====  =======  =======  ==========  ===========  ========  ======
tile   1.3      3.933    10.69       367.7         31.8      11.7     705
top    1.3     11.540   142.47        81.0        409.8      33.2     705
tile   1500     3.798    11.86       320.3         33.2      10.6     666
top    1500    12.759   158.75        80.4        428.4      34.4     666
=====  =====  =======  =======  ==========  ===========  ========  ======

The top's current is the block's, and its capacitance is the top's own
(27.9 pF in release 1.3, 29.6 pF in the grade) with the twelve tiles',
which hang on its grid behind their supply pins. The time constants are 2%
to 5% of the period. The grid settles well within a cycle, and a one-cycle
window is long enough for the cycle's mean current to stand for the cycle.

Within the cycle the current is not even. The clock tree, the registers and
the first levels of logic switch just after each clock edge, and the current
is expected to fall off over the rest of the cycle. With time constants of
11 to 34 ps the grid follows that current rather than averaging it. The drop
within the cycle then rises above the static figure roughly in the ratio of
the peak current to the cycle's mean. The layouts carry no decap cells,
because decap cells placed after routing break spacing to wires. Only the
cells' own capacitance and the grid hold charge locally. At the 3% limit (21
mV) the capacitance above holds about 9% of the charge that a level draws in
its busiest cycle (0.67 of 7.54 pC in the tile of release 1.3), and the rest
must come through the grid within the cycle. The block's worst tile cell
holds 3% within the cycle only while the peak current stays below about 1.6
times the cycle's mean (3% over 1.904% in the grade's local tile cycle).

No solver on this machine computes that drop. Sign-off's ir check and
the block drop check are static, and the power check's simulation has no
cell delays, which leaves the current's shape within a cycle unknown too.
The within-cycle drop is therefore not analysed, and the ratio above is an
estimate from the static figures. It stands as an open risk for the chip's
dynamic analysis, which must carry the tile's and the top's current
shapes.
