================================
Murdochite-BCJR release notes
================================

1 Release 1.6
=============

Release 1.6 mends two faults of the top's reset crossings, which a
power-up and a short core reset could reach, and lays both speed grades'
tops out again once for them. At 1.418 GHz the top is release 1.2's RTL
with every patch of eco/ (release 1.3's INFO metal revision field and the
crossings), over release 1.2's tile. In speed grade 1500 it is release
1.2's RTL with the crossings' patch, over the grade's tile. Both tiles are
unchanged, and both tops keep release 1.2's pins, outline and abstract.
The SLVT share is now measured on every routed level.

Run r32, one make signoff from a clean checkout of commit 84fbe62, gave
SIGNOFF PASS at all five configurations, with rebuilt, faults and frozen
passing wherever they apply, and signoff run --release passed at four of them; at bcjr_top_g1500 it
failed on two faults' input file (section 1.3).
The own checks of release 1.2, of both new tops and of the grade passed,
and so did the power at every corner; the busiest-cycle search and drop
on the new tops had not ended when the release landed (section 1.4). signoff lock passes and the pending list is
empty. Run r32 is recorded in runs/r32_release_1_6.rst, which says where
the run was continued by hand.

1.1 Changes
-----------

- The commit crossing arms its rising-edge rule only while the apb_rst_n
  pin, synchronized into core_clk (u_apb_pin_sync), reads high. At
  power-up the APB side acts on apb_rst_n only from the third apb_clk
  edge after the pin falls, and a core reset of the minimum length could
  end before that. The core then took a set that an unreset APB side
  raised from a random defaults_due or cfg_want, and opened the sample
  port with it (specification, section 6.3; review finding S1).
- The snapshot crossing writes its fail flag once for each request, at
  the core's first acknowledge, and a flag without reset keeps the
  request answered through a core reset. The first acknowledge after a
  short core reset used to write the flag again while the APB side
  answered from it into apb_pslverr and apb_prdata, through no
  synchronizer.
- The changes are a patch of release 1.2's sources
  (eco/reset_crossing_rtl.patch), which make applies to copies, so that
  release 1.2 still builds as released. Both tops are synthesized and laid
  out again from the copies. Release 1.2's floorplan writes a pin plan
  that both place, and sign-off's frozen check holds their ports, pin
  shapes, pin order and outline to release 1.2's routed top.
- The top at 1.418 GHz holds back 0.10 of the tracks at global route,
  as the grade does, where 0.15 left two gcell edges two tracks over in
  the street's pin rows.
- Two benches force the power-up state that took a set from an unreset
  APB side and run 100 random power-ups a seed (bcjr_powerup_tb), and
  sweep a short core reset over a counter read in 20 ps steps
  (bcjr_read_fail_tb). make crossing-benches runs both in the simulator
  on a top's patched sources, make eco-checks and make g1500-checks run
  it, and a planted fault of both tops reverses the patch in sign-off's
  copy, where all four runs fail. They are no [[extra_bench]] of the
  configurations, because they set and watch the crossings' flops by
  name, and sign-off's mutants check builds the RTL without that
  hierarchy (the bench does not build there).
- make vt-mix and its faults read the routed DEF of every level, and the
  top at 1.418 GHz has its own Vt fault (review finding R37).
- The metal revision ECO's script (flow/eco/metal_revision.tcl) and its
  picture script are no longer built. They stay in the tree and run at
  commit 82b1afb.
- The interface document gives the rules that a reader had to guess: the
  beats in which a new smp_start breaks a segment, the edge at which a
  register access takes effect, the bounds on COMMIT pending, STATUS, the
  APB reset's release and the port's opening after both resets, and what
  an APB reset does to a transfer under way.

1.2 Before and after
--------------------

The tops of run r31 (release 1.3's ECO top and release 1.4's grade top)
and of run r32 are given in the following table, from sign-off's reports
and, for the SLVT share, make vt-mix on the routed DEFs. Release 1.2's tile
and the grade's tile are unchanged, their routed DEFs byte for byte those
of run r31 (a6d697e7... and 418e71eb...).

==========================  ============  ============  ============  ============
Figure                      1.418 GHz,    1.418 GHz,    grade,        grade,
                            run r31       run r32       run r31       run r32
==========================  ============  ============  ============  ============
synthesized cells           3,813         3,806         3,803         3,845
top cell area (um2)         933.0         953.4         983.6         922.7
wire length (um)            113,392       117,998       120,238       120,126
setup slack at SS (ps)      +70.7         +69.9         +78.2         +62.1
hold slack at FF (ps)       +9.3          +8.7          +9.3          +8.8
block power at TT (mW)      65.85         65.93         73.85         73.65
SLVT share, routed top      7.99%         9.84%         not measured  27.62%
timing exceptions           9             11            9             11
==========================  ============  ============  ============  ============

The two exceptions more are the bound and the hold cut of apb_rst_n into
its new core_clk synchronizer. Run r31's grade top was measured for SLVT
only on its placed DEF (16.64%).

make corner-power gives the block 57.38 (2.53), 65.93 (0.37) and 86.66
(0.23) mW at SS, TT and FF at 1.418 GHz, and 64.84 (3.56), 73.65 (0.52) and
96.74 (0.33) mW in the grade, with the leakage in parentheses. The own
checks give the new tops' flat timing, boundary, loops, skew and block
drop in the README's table.

1.3 Sign-off verdicts
---------------------

The verdicts of run r32 are given below. record is not applicable because
the run wrote the changed figures of both new tops into runs/signoff.csv
(--record); the release runs compared them and passed.

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS bcjr_top: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS bcjr_top_eco: 32 passed; not applicable: antenna, record
   SIGNOFF PASS bcjr_tile_g1500: 29 passed; not applicable: frozen, macros, antenna, levels, record
   SIGNOFF PASS bcjr_top_g1500: 32 passed; not applicable: antenna, record

signoff run --release, each with its own --out, gave:

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS bcjr_top: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS bcjr_top_eco: 33 passed; not applicable: antenna
   SIGNOFF PASS bcjr_tile_g1500: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF FAIL bcjr_top_g1500 (not signed off): 32 passed; failed: faults; not applicable: antenna

At bcjr_top_g1500 the clean runs of flat_utilization_outline and floorplan_sample_pin could not read build/g1500/top/7_dpl.def, which sign-off's copy no longer held once the build had passed 3 GB, because commit 429d0f6 had replaced those faults' needs with the routed DEF. The whole run, whose copy held the file, passed
all 11 faults. The needs of both faults, at bcjr_top too, name the placed
DEF again; the release run was not repeated before the release landed.

frozen now applies at both new tops: it holds their ports, pin shapes,
pin order and outline to release 1.2's routed top (4 items each). It
stays not applicable at release 1.2's top and the tiles, which freeze
nothing. The other not-applicable checks keep the reasons of section 2.5.
faults passed 4 of 4 at bcjr_tile, 9 at bcjr_top, 9 at bcjr_top_eco, 5 at
bcjr_tile_g1500 and 11 at bcjr_top_g1500 (38 in all), and rebuilt 6, 5,
11, 6 and 11 items.

1.4 Open items
--------------

- The power-up bench cannot set the two flops that the mend adds
  (u_apb_pin_sync and the snapshot crossing's answered flag) to random
  states, because it must also build on release 1.2's RTL to show that it
  fails there. By the RTL, a random 1 in the new synchronizer lasts at most
  two core_clk edges, inside the core reset; this was reasoned, not
  simulated. The read bench checks the rule on the fail flag itself,
  because a zero-delay simulation never shows a mixed answer at the ports.
- The two benches are no extra bench of sign-off (section 1.1), so
  sign-off's coverage and mutants checks do not count them.
- A power-up during which apb_rst_n stays high leaves an APB side that no
  logic can tell from a reset one; both resets must be asserted at
  power-up (integration notes, section 3).
- INFO does not tell release 1.6 from release 1.3 at 1.418 GHz, because
  the mend adds no register (integration notes, section 9.5).
- The grade's routed top holds 27.62% SLVT cells against the 28% cap.
- On the flow's own parasitics the top at 1.418 GHz leaves its side of the
  sample inputs at -9.2 ps (u_tile[6] seg_data[9]); sign-off's parasitics,
  which the boundary check reads, give +3.6 ps.
- Release 1.2's top and the ECO top of release 1.3 keep both faults of the
  crossings. Release 1.2's configuration still signs off its top as
  released, with its crossing waiver saying so.
- The busiest-cycle search and the drop at the busiest cycle (make
  cycle-checks, make g1500-cycle-checks) had not ended on the new tops
  when the release landed. The committed one-cycle configurations are
  those of release 1.3's and release 1.4's tops, and the busiest-cycle
  figures stand for those tops.
- The release run of bcjr_top_g1500 failed on two faults' input file
  (section 1.3) and was not repeated after the mend.
- The grade's block draws 96.74 mW at FF, above the 94 mW that sign-off
  judges at TT.
- The open items of release 1.5 (section 2.6) stand, with the figures of
  run r32 where the tops changed. The one on the top's pins is closed: a
  change that synthesizes the top again keeps release 1.2's pins through
  the pin plan.

2 Release 1.5
=============

Release 1.5 is the hand-off package of release 1.3 (release 1.2's tile
under the metal revision ECO top, 1.418 GHz) and of speed grade 1500
(release 1.4, 1.5 GHz). It changes no RTL, testbench, constraint or
layout. Every routed DEF of the five configurations is byte for byte that
of run r30 (run r31). It adds the committed hand-off views with their
manifest, a planted fault for each own check, the power at every corner
and the drop at the workload's busiest cycle, and it gives every check that
sign-off leaves not applicable with its reason.

Run r31, one make signoff from a clean checkout of commit b400628, gave
SIGNOFF PASS at all five configurations, with rebuilt and faults passing
at each, and signoff run --release passed at all five. The own checks
passed, the busiest-cycle drop among them, signoff lock passed, and the
pending list is empty.

2.1 Changes
-----------

- The GDS and SPEF views are written with their dates cleared, so that the
  same layout gives the same bytes. Before, two builds of one layout gave
  GDS and SPEF that differed in their dates alone (R33).
- make handoff copies each release's abstracts, timing views at SS, TT and
  FF and constraints of the tile and the top into build/handoff with a
  manifest of the sha256 of every view, the routed netlists, GDS and SPEF
  included, and make handoff-update copies them into handoff/, which is
  committed. Every configuration names its committed views under
  [[rebuilt]] (R33).
- Each own check that stands for a target that sign-off does not measure
  has a [[fault]] in the configuration whose target it serves, 35 in all
  (R34, checks/README.rst).
- The tile's configurations hold the tile's outline (die area at most
  2,387.7 um2) and its utilization band (78 to 90%) as goals.
- make corner-power gives each level's and the block's power at SS, TT and
  FF with the leakage apart (R35). make cycle-checks and make
  g1500-cycle-checks find each level's busiest cycle and hold the drop
  limits there (R36). make signoff runs both after the own checks, and
  make release runs the release bars of each configuration.

2.2 Committed views
-------------------

handoff/release_1_3 and handoff/g1500 hold, for the top and the tile, the
abstract, the timing views at SS, TT and FF and the constraints, with
manifest.sha256 (Murdochite-BCJR integration notes, section 8.1). Release
1.2's own top is superseded by the ECO top and is not kept there. In run
r31 sign-off's rebuilt check found every committed file equal to the view
just built: 6 items at bcjr_tile, 5 at bcjr_top (the tile views that it
places), 11 at bcjr_top_eco, 6 at bcjr_tile_g1500 and 11 at
bcjr_top_g1500, each manifest included, which holds the sha256 of the
netlists, GDS and SPEF of the run.

2.3 Planted faults
------------------

Each fault damages a copy of the file that its check reads, in a copy of
the project that sign-off makes, and the check must fail with its own
message there and pass in a clean copy. The faults are given in the
following table; checks/README.rst gives each damage.

=======================  ==================================================  =====================================
Check                    Fault                                               Configurations
=======================  ==================================================  =====================================
flat timing              100 fF on the heaviest net that a tile output       bcjr_top, bcjr_top_eco, bcjr_top_g1500
                         drives
loop slack               a forward state register's clock wire at 10,000     bcjr_top, bcjr_top_eco, bcjr_top_g1500
                         times its resistance
level skew               the clock wire into u_tile[3] at 1,000 times its    bcjr_top, bcjr_top_eco, bcjr_top_g1500
                         resistance
block drop               one tile strap at twice its current                 bcjr_top, bcjr_top_eco, bcjr_top_g1500
flat utilization         the die 14 um higher                                bcjr_top, bcjr_top_eco, bcjr_top_g1500
scan shift               chain 3 cut between u_tile[0] and u_tile[1];        tops; tiles
                         a flop taken off chain 2 of the tile
four-state reset         apb_pready's flop, or the tile's output valid       tops; tiles
                         flop, fed from its own output
floorplan                smp_valid on the north edge; the tile's llr_valid   bcjr_top, bcjr_top_g1500; tiles
                         on the north edge
Vt mix                   every LVT cell swapped to SLVT                      bcjr_top, bcjr_top_g1500; tiles
boundary                 llr_valid moved 1.08 um in the grade top's LEF      bcjr_top_g1500
tile load                10 fF more on the heaviest tile output net          bcjr_tile_g1500
=======================  ==================================================  =====================================

The ECO top takes the checks that make eco-checks runs, so it has no
floorplan or Vt fault. Release 1.2's tile has no load fault, because its
10 fF budget lies below the 20.5 fF that the top gives tile 0's LLR
outputs, which flat timing covers (integration notes, section 9.4). The
block drop's fault is caught by the check's current balance (the pin sites
give more current than the cells draw), before its 3% verdict. In the
grade, the flat timing fault is caught on the tile's side of the boundary
outputs, because the grade tile's output stage takes 100 fF with the LLR
return still positive.

2.4 Power and drop at the busiest cycle
---------------------------------------

The power of the block at the sign-off workload is given in the following
table, with the leakage in parentheses (integration notes, section 13.1).
Sign-off's power check runs at TT, and it counts each tile at the top with
the tile's own TT run at every corner, so each block figure is the top's
own cells and twelve tiles at the same corner.

======  ======================  ======================  ======================
Grade   SS mW                   TT mW                   FF mW
======  ======================  ======================  ======================
1.3     57.31 (2.54)            65.85 (0.37)            86.55 (0.23)
1500    64.89 (3.49)            73.86 (0.51)            97.02 (0.32)
======  ======================  ======================  ======================

The grade's block at FF lies above the 94 mW that the requirements set at
the workload, which sign-off judges at TT. The tile's busiest cycle draws
1.50 times its workload power (1.49 in the grade), and the top's own cells
1.25 times theirs. At those cycles, with every tile at the highest tile's
busiest cycle, the tile drops at most 0.56% (0.54%) of its 1.0%, the top
1.65% (1.82%) of its 2.0%, and the block 1.23% (1.39%) of 3% at every tile
cell. A cycle of high current near the tile's worst point, found apart,
gives the tile 0.60% (0.71%) and the block 1.85% (1.90%) (integration
notes, section 13.3).

2.5 Sign-off verdicts
---------------------

The verdicts of run r31 are given below.

.. code-block:: text

   SIGNOFF PASS bcjr_tile: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS bcjr_top: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS bcjr_top_eco: 33 passed; not applicable: antenna
   SIGNOFF PASS bcjr_tile_g1500: 30 passed; not applicable: frozen, macros, antenna, levels
   SIGNOFF PASS bcjr_top_g1500: 32 passed; not applicable: frozen, antenna

signoff run --release gave the same lines at all five. The checks that end
not applicable are given in the following table, with the reason that
sign-off's report gives and why the project leaves them so.

===========  ============================  ===========================  ==========================================
Check        Configurations                Sign-off's reason            Why it stays
===========  ============================  ===========================  ==========================================
frozen       bcjr_tile, bcjr_top,          the configuration freezes    only the ECO top changes a released
             bcjr_tile_g1500,              nothing                      layout, and its configuration freezes
             bcjr_top_g1500                                             release 1.2's top but for the ECO's
                                                                        spares and one register
macros       bcjr_tile, bcjr_tile_g1500    the layout holds no macro    the tile holds no macro
antenna      all five                      the kit has no antenna       ASAP7's technology LEF holds no antenna
                                           rules                        rule, so no check can be made
levels       bcjr_tile, bcjr_tile_g1500    no macro is a hardened       the tile holds no hardened block; the
                                           block with a gds and no      tops' levels checks pass on it
                                           netlist
===========  ============================  ===========================  ==========================================

Run r30 left rebuilt and faults not applicable at every configuration,
goals at the tiles, and record where --record wrote the figures. Release
1.5 makes rebuilt, faults and the tiles' goals applicable, and run r31
ran without --record, so that record compared its figures with the runs'
record and passed.

2.6 Open items
--------------

- The within-cycle drop is not computed. No solver on this machine gives
  it, and the layouts carry no decap cells, because decap cells placed
  after routing break spacing to wires. The static figures leave room for
  a peak current of about 1.6 times a cycle's mean at the block's worst
  tile cell (integration notes, section 13.4).
- The block's busiest cycle rests on the simulation's estimate, because
  sign-off counts one tile. The drop takes every tile at the highest
  tile's busiest cycle, which no cycle of the workload reaches. Only the
  worst point of each tile's workload run was searched for a local cycle,
  and the drop was not taken at SS or FF power.
- Sign-off counts the tiles at the top with their TT power at every corner,
  so the block's SS and FF figures are built from each level's own runs.
- The open items of release 1.4 (section 3.5) and release 1.3 (section
  4.5) stand.

3 Release 1.4
=============

Release 1.4 is speed grade 1500: release 1.2's RTL, unchanged, built again
at a functional core period of 666 ps (1.5 GHz) for a lane of 120 GBd at
80 symbols per cycle (Murdochite-BCJR specification, section 12). Every
cycle figure is release 1.2's: 8 symbols per cycle, 92 cycles of latency
against 97, one trellis step per cycle with no exception on any loop. INFO
reads as in release 1.2, with metal revision 0. The top's outline, pins,
keep-out, bumps and layer use are release 1.2's, and its abstract is byte
for byte release 1.2's, so the grade drops into the module's floorplan in
place of release 1.2 and only its timing views differ. Release 1.2 and
release 1.3 stay the 1.418 GHz hand-off and build as before, with routed
DEFs byte for byte those of run r24 (run r30).

Run r30, one make signoff from a clean checkout of commit 89c40be, gave
SIGNOFF PASS at all five configurations, bcjr_tile, bcjr_top and
bcjr_top_eco at 0.705 ns and bcjr_tile_g1500 and bcjr_top_g1500 at
0.666 ns, and signoff run --release passed at all five. The own checks of
each passed, signoff lock passed, and the pending list is empty.

3.1 Changes
-----------

The constraints read the functional core period from CORE_PERIOD_PS, 705 ps
when none is given, and the top's reset and crossing bounds take it in
func and shift alike (review finding R26). make writes each grade's
hand-off SDC with its period fixed in it, and every own check that times the
block takes the grade's period (R27). The grade's layouts use release 1.2's
settings with these exceptions, each read from the period:

- The top is synthesized at 705 ps in both grades, so its netlist and pins
  are release 1.2's (run r27).
- The grade's top holds back 0.10 of the tracks at global route instead of
  0.15, which cleared one-track overflow at the M7 straps' via stacks in
  the street (run r27), and places the street at a target density of 0.50
  instead of 0.55, which cleared one-track overflow in the pin rows where
  four tiles' ends meet (run r29).
- The tile is synthesized at 666 ps and needed no Vt, flop or placement
  change (R28, run r25).
- The tile's outputs take 25 fF, the worst net that a tile output drives in
  the grade top's sign-off parasitics (21.3 fF in run r28) rounded up,
  where release 1.2's take 10 fF, and the output delay is 535 ps, where
  release 1.2's is 555 ps; inputs keep 450 ps (R29, R31, runs r25, r26 and
  r29). make tile-load checks the load on each sign-off run.

The testbench's reset_phase test searches up to 10,000 core_clk cycles,
not 4,000, for the count after which the two clocks return to the same
phase, which is 5,000 at 666 ps (R30). That one line is the bench's only
change, and every test at 705 ps runs as before. The grade's
configurations also run an extra bench, a copy of the bench that make
writes with a reset on the sixteenth core_clk edge of an apb_clk period,
which only a period under 10 ns / 15 gives (R32).

3.2 Before and after
--------------------

The following table gives release 1.2, the grade as run r28 left it, with
the tile's outputs at 10 fF and an output delay of 555 ps, and the grade as
released, with 25 fF and 535 ps. Release 1.2's figures and the released
grade's come from run r30 (release 1.2's equal run r19's), and the middle
column from run r28.

=============================  =====================  =====================  =====================
Figure                         Release 1.2, 705 ps    Grade, run r28         Grade 1500, 666 ps
=============================  =====================  =====================  =====================
tile output load, delay        10 fF, 555 ps          10 fF, 555 ps          25 fF, 535 ps
worst tile output net in top   20.5 fF                21.3 fF                23.1 fF
tile cells, placed             10,649                 11,179                 11,288
tile cell area, density        1,975.6 um2, 85.2%     2,031.4 um2, 87.6%     2,052.5 um2, 88.5%
top cells, placed              6,698                  6,804                  6,907
top cell area                  933.0 um2              945.5 um2              983.6 um2
cells in all                   115,604                120,464                120,464
SLVT share, tile and top       17.94%, 17.76%         18.07%, 20.42%         18.37%, 16.64%
tile setup SS, hold FF         +29.8 ps, +8.0 ps      +15.4 ps, +7.8 ps      +8.2 ps, +8.9 ps
top setup SS, hold FF          +70.7 ps, +9.3 ps      +55.5 ps, +9.0 ps      +78.2 ps, +9.3 ps
flat func setup SS, hold FF    +32.3 ps, +8.0 ps      +19.0 ps, +9.0 ps      +15.1 ps, +8.9 ps
flat shift setup SS, hold FF   +195.6 ps, +9.3 ps     +222.7 ps, +9.0 ps     +207.6 ps, +9.3 ps
loops, worst of 24             +36.5 ps               +21.0 ps               +21.5 ps
LLR return at SS               +71.0 ps               +55.1 ps               +89.5 ps
boundary, inputs (tile, top)   +27.5 ps, +14.8 ps     +16.9 ps, +40.2 ps     +9.3 ps, +47.0 ps
boundary, outputs (tile, top)  +20.9 ps, +36.2 ps     +2.7 ps, +47.9 ps      +18.1 ps, +67.1 ps
gate enables, setup SS         +173.5 ps              +133.9 ps              +137.3 ps
power at the workload          65.85 mW               73.13 mW               73.85 mW
tile power                     4.98 mW                5.55 mW                5.59 mW
drop, tile VDD and VSS         0.53%, 0.47%           0.54%, 0.41%           0.57%, 0.43%
drop, top VDD and VSS          0.96%, 1.44%           1.16%, 1.90%           1.02%, 1.57%
drop, block VDD and VSS        1.10%, 1.12%           1.19%, 1.20%           1.18%, 1.21%
level skew, worst tile SS, FF  +5.9 ps, +9.6 ps       -4.5 ps, +7.7 ps       -11.6 ps, +8.0 ps
flat utilization               69.58%                 71.48%                 72.20%
=============================  =====================  =====================  =====================

The budget change moves 20 ps of the LLR outputs' period from the street to
the tile. The tile's side of the worst output path in flat timing rose from
+2.7 to +18.1 ps, and the street's from +47.9 to +67.1 ps, whose wires
the tile's outputs now drive from BUFx12f stages. The tile's
own setup slack fell from +15.4 to +8.2 ps, now set by its output paths
into 25 fF, and its cells grew by 21 um2 (1.0%). The top's placement at
0.50 gave it 38 um2 more cells and 22.7 ps more setup slack. The worst net that a tile output drives grew from 21.3 to 23.1 fF
on the new placement, still within the 25 fF budget.

The grade's flow takes about 1 minute for the tile and 1 minute for the top
through GDS on 8 threads. make g1500-power-breakdown splits the grade's
power by unit. It ran on the sign-off runs of run r29's working build, whose
routed DEFs run r30 rebuilt byte for byte, and gives the totals of run r30:
each tile draws 5.586 mW (release 1.2: 4.983 mW), 0.793 mW of it in its
clock cells, and the top's own cells 6.825 mW, 1.284 mW of it in the top's
clock tree. The block draws about 12% more than at 705 ps, where the plan
expected 6%, and stays 20 mW under the 94 mW target.

3.3 Hand-off
------------

The grade's views are build/g1500/tile/views and build/g1500/top/views
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and SDC with 666 ps
fixed in it), written by make g1500 from the grade's final databases. The
top's LEF equals release 1.2's byte for byte. The integration notes give
the grade's clocks, bounds, insertion, budgets, tile output load and pins
(Murdochite-BCJR integration notes, section 12).

3.4 Sign-off verdicts
---------------------

The verdicts of run r30 are given below; the run record gives the report
lines of the whole and release runs and of the own checks.

.. code-block:: text

   SIGNOFF PASS bcjr_tile        (whole run and --release)
   SIGNOFF PASS bcjr_top         (whole run and --release)
   SIGNOFF PASS bcjr_top_eco     (whole run and --release)
   SIGNOFF PASS bcjr_tile_g1500  (whole run and --release)
   SIGNOFF PASS bcjr_top_g1500   (whole run and --release)

3.5 Open items
--------------

- reset_phase in the locked bench never resets on the sixteenth core_clk
  edge that one apb_clk period in 67 to 83 holds at 666 ps, less than
  10 ps before the next apb_clk edge. Its other offsets reach every other
  edge of a period; only the grade's extra bench applies that one (R32).
- The top keeps release 1.2's pins only because it is synthesized at
  705 ps in both grades. A later change that synthesizes the top again
  keeps the abstract only with a fixed pin plan, which the flow does not
  have (integration notes, section 12.3).
- Tile 0's LLR outputs drive about 20 fF of street wire to the collector
  chain in both grades, twice the other tiles' worst. Release 1.2's tile
  budget of 10 fF stays below it, covered by flat timing (integration
  notes, section 9.4).
- The open items of release 1.3 (section 4.5) stand for the grade too.

4 Release 1.3
=============

Release 1.3 is release 1.2 with one metal-only change: INFO[15:12] holds a
metal revision field, which reads 0 in release 1.2 and 1 in release 1.3
(Murdochite-BCJR interface, section 5.2). Nothing else changes at any port,
register or output. Release 1.2's RTL, testbench, constraints, flow and
settings are as they were, so make builds release 1.2's databases of both
levels first. The ECO then opens a copy of the routed 1.2 top and wires
three spares of the control corner into it (run r22). The tile is not
changed, and its 1.2 database, views and GDS serve the ECO top. The hand-off
is the ECO top's build, build/eco/views, with the tile's views of
build/tile/views. Release 1.3 is signed off: one make signoff from a clean
checkout of commit 0755f48 (run r23) passed at the tile, the 1.2 top and
the ECO top, and signoff run --release passed at all three (section 4.4).
Run r24 repeated both from a clean checkout of commit f242f05, with the
same verdicts and figures.

4.1 Change
----------

apb_prdata[12] takes the OR of its old next state and a local read of INFO.
The read is the AND of three nets of the 1.2 layout: the register block out
of reset, the read qualifier and the decode of apb_paddr == 0x004. The RTL
and testbench changes stand as patches in eco/, which make applies to a
copy under build/eco/source. The following table gives the spares used.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Place (um)
   * - NAND2 of the qualifier and the decode
     - spare_0_nand2x1
     - 18.14, 15.66
   * - its inverse
     - spare_0_invx1
     - 18.79, 15.66
   * - OR into the old next state (AO22, both A inputs on it)
     - spare_0_ao22x1
     - 18.95, 15.39

Group 0 (south of the control corner) keeps its NOR2, XOR2 and flop, and
groups 1 to 8 are whole, so 51 of the top's 54 spares are left: 8 each of
NAND2, INV and AO22 and 9 each of NOR2, XOR2 and flop.

4.2 Masks
---------

The new and rerouted wires lie on M1, M2 and M3, so five masks change: M1,
V1, M2, V2 and M3. The base layers, the cells and their places, and every
layer from V3 up are those of release 1.2, which sign-off's frozen check
shows against the 1.2 DEF. Eight nets change: three new ones from the
spares, the old next-state net of apb_prdata[12], the group's tie net, and
the three source nets that gain a pin. Every other net of the top was held
in place while the router ran.

The following picture shows the region of the routed top that the ECO
changed. Each of the eight nets is drawn in its own colour and named as
the ECO's report names it, with wire that the ECO added drawn solid, wire
kept from release 1.2 faint and removed wire as a dashed outline. The three
spares are framed in white and the rest of group 0 is dashed. Group 0 is
shown enlarged below the region, where every cell of the group is named
with its master. make eco-picture draws the picture from the ECO build and
the 1.2 top's DEF, so it is never edited by hand.

.. figure:: images/eco_region.png
   :width: 100%

   Spares of group 0 and the nets changed by the metal revision ECO

4.3 Before and after
--------------------

The release 1.2 figures are those of run r19, and the release 1.3 figures
those of the ECO top's sign-off in run r22, which the clean build of run
r23 repeated to the last digit. The tile is the same in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - top cell area, spares included
     - 933.0 um2
     - 932.97 um2 (0 cells added, removed, moved or resized)
   * - top components in the routed DEF, fill and taps included
     - 192,477
     - 192,477 (run r23)
   * - top nets in the routed DEF
     - 7,916
     - 7,919 (run r23): the three spares' outputs
   * - nets rerouted
     - none
     - 8 (goal at most 8)
   * - top setup at SS
     - +70.7 ps
     - +70.7 ps
   * - top hold at FF
     - +9.3 ps
     - +9.3 ps
   * - flat timing, func SS / FF hold
     - +32.3 / +8.0 ps
     - +32.3 / +8.0 ps
   * - top drop VDD / VSS
     - 0.96% / 1.44%
     - 0.96% / 1.44%
   * - block power at the workload
     - 65.85 mW
     - 65.85 mW

The ECO top's own checks (make eco-checks) all passed in runs r22 and r23: flat
utilization 69.82% of the routed DEF, flat timing in func and shift at SS
and FF (func +32.3 ps setup at SS, +8.0 ps hold at FF, shift +195.7 ps and
+9.3 ps), the gating checks, the loop-slack table at +36.5 ps or more,
level skew of 5.9 ps at SS and 9.6 ps at FF at the worst tile, and the block
drop at the tile cells of 1.10% on VDD and 1.12% on VSS, all as in release
1.2. In run r23 the views trial of the ECO top's views passed, and found
their boundary equal to release 1.2's views (integration notes, section
9.3), and the scan shift and four-state simulations of the ECO netlist
passed.

4.4 Sign-off verdicts
---------------------

One make signoff from a clean checkout of commit 0755f48, with --record
(run r23), rebuilt release 1.2's levels and the ECO top, ran the whole
sign-off of all three configurations and the own checks, and exited 0; the
record changed no figure. signoff run --release then ran on the same build
at each, with its own --out. signoff/pending is empty. The verdicts are
given in the following table.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - signoff run --release
   * - bcjr_tile
     - SIGNOFF PASS, 26 passed (r23, r24); 27 passed with the record compared (r22)
     - SIGNOFF PASS, 27 passed, record 20 of 20 (r23, r24)
   * - bcjr_top (release 1.2)
     - SIGNOFF PASS, 29 passed (r19, r23, r24)
     - SIGNOFF PASS, 30 passed, record 21 of 21 (r23, r24)
   * - bcjr_top_eco
     - SIGNOFF PASS, 30 passed, frozen 21 of 21, goals 8 of 8 (r22, r23, r24)
     - SIGNOFF PASS, 31 passed, record 21 of 21 (r23, r24)

A whole run with --record writes the figures in place of comparing them,
so its record check is not applicable; the release runs compare them.

4.5 Open items
--------------

- The mutant survivors of release 1.2's top, 14, 24, 30, 99 and 103, and
  110 at the release bars, stand in the ECO top under the same numbers,
  with the outcomes given in Mutant survivors and their tests. None lies in
  the APB register block that the ECO changes.
- A disabled engine draws 1.00 mW at TT against 5.99 mW for an enabled
  one (run r21). It still clocks its 77 clock gates at their clock pins,
  its two pin registers and its twelve spare flops, through 29 of the
  tile's 153 clock buffers, and the broadcast sample data still reaches
  its sample-buffer flops and the seg_data repeaters. Sign-off's block
  figure still counts every tile at its workload power.
- The open items of release 1.2 (section 5.3) stand, but for the power of
  a disabled engine, which is now measured.

5 Release 1.2
=============

Release 1.2 is the block as built by make signoff from a clean checkout of
commit 9caffb6 (run r19), with the sign-off record of commit 8dd1d92. It
cuts the block's power at the workload from 134.67 to 65.85 mW at the same
clock and on the same workload run, and it takes a smaller outline, 270.864
x 136.2 um, derived again at its RTL freeze so that the flat utilization is
69.58% against the requirements' 68%. In release 1.1's outline the same RTL
drew 66.09 mW (run r17, commit e55ad06), where the flat utilization fell to
61.02%. Both levels end SIGNOFF PASS in the whole run and in signoff run
--release, the pending list is empty, and the project's own checks pass,
the block drop check among them. The repository holds no release tag, and
the release is named by these notes and the README.

5.1 Changes since release 1.1
-----------------------------

The changes are given in the following table.

.. list-table::
   :header-rows: 1

   * - Area
     - Change
   * - tile buffers
     - Every entry of the forward-metric, sample and LLR buffers and the
       tile's output register has a clock gate of its own, opened only in
       the cycle that writes it, and no hold multiplexer (specification,
       sections 3 and 11). The tile drew 10.73 mW and now draws 4.98 mW.
   * - tile pins
     - seg_sel, seg_beat and seg_abort come one cycle ahead of seg_data,
       seg_tag, cfg_ref and cfg_shift, which go from the pins straight into
       their bank, and the 148 data pin registers are gone (interface,
       section 11). Release 1.2's tile views do not fit release 1.1's top,
       nor the other way round.
   * - LLR unit
     - Its two stages are clocked only while the LLR lane holds a symbol.
   * - top
     - The distributor sends data and tag a register after the select, and
       the commit crossing loads the levels a cycle later, so the segment
       latency stays 92 cycles and each segment keeps one committed set.
   * - outline
     - The block is 270.864 x 136.2 um (1.99:1) and each tile 38.448 x 62.1
       um, 85% full once routed, where release 1.1's were 289.008 x 144.84
       and 41.472 x 66.42 um. The pins, bumps, keep-out and street moved
       with it, and the M8 and M9 straps end 2 um short of the keep-out
       (integration notes, sections 1, 5, 6 and 9.1).
   * - clock insertion
     - The tile's insertion is 163.2 ps at SS and 96.7 ps at FF (160.3 and
       94.5 ps in release 1.1), its tree one level deeper in the smaller
       tile, and the top's 312.8 and 174.1 ps (316.8 and 176.3 ps), in the
       flow's timing (integration notes, section 2). Each of the top's
       trunks is trimmed to bring its own registers nearest the tiles'. The
       tiles lie 3.2 ps (SS) and 6.3 ps (FF) later than the top's registers
       on average, the worst tile 9.6 ps.
   * - spare cells
     - 108 spares in the tile and 54 at the top, gates and flops with their
       inputs tied, for changes in the metal layers alone (specification,
       section 7.5).
   * - checks
     - A power breakdown by unit and group of each level's power table, the
       gating checks of every clock gate in flat timing, the four-state
       tile check driving the new beat timing, a second top-level bench that
       catches top mutant 110, and make port-budgets for the port slacks of
       the integration notes.

5.2 Sign-off verdicts
---------------------

The verdicts of the whole run r19 and of the release runs on the same
build are given in the following table.

.. list-table::
   :header-rows: 1

   * - Level
     - make signoff (r19)
     - signoff run --release
   * - bcjr_tile
     - SIGNOFF PASS, 26 passed
     - SIGNOFF PASS, 27 passed
   * - bcjr_top
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed

5.3 Open items
--------------

- Mutant survivors: tile 96 shows only from a power-up state that the
  mutants check never starts from, and top 24 and 99 move a counter
  snapshot within the span that the interface leaves free. The others are
  argued equivalent, and top 110 is caught by the second bench, which the
  release bars leave out (Mutant survivors and their tests).
- The drop is static only, and power was judged at TT on the workload
  alone. A disabled engine's power was not measured, and its 74 buffer
  gates still take the clock (review finding R23).
- The smaller tile's clock tree is one level deeper than release 1.1's, and
  the tiles lie up to 9.6 ps after the top's registers at FF (review
  finding R25).
- The outline differs from release 1.1's, so a chip floorplan made for
  release 1.1 must take the new outline, pins and bumps.

6 Release 1.1
=============

Release 1.1 is the block as built by make signoff from a clean checkout of
commit 9b83a65 (run r13). Both levels are signed off: bcjr_tile and
bcjr_top each end SIGNOFF PASS in the whole run and in signoff run
--release, signoff/pending is empty, and the project's own checks pass,
the block drop check among them. The repository holds no release tag, and
the release is named by these notes and the README.

6.1 Changes since release 1.0
-----------------------------

The changes are given in the following table.

.. list-table::
   :header-rows: 1

   * - Area
     - Change
   * - drop shares
     - The 3% per rail is shared as tile 1.0% and top 2.0%, from the measured
       parts of the drop (specification, section 7.3). The locked limits
       follow. The tile's unchanged layout meets its share (run r10).
   * - block drop
     - A project check of the block's drop at every tile cell, with each
       tile supply site drawing its current from the tile's own run
       (checks/ir/block_drop.py, review finding R14): 2.05% on VDD and 2.06%
       on VSS at the worst tile cell.
   * - top clock tree
     - The top's registers hang on three delay trunks, one for each region,
       and the control corner's fence is lifted while the trees are built
       (specification, section 7.4). Clock cells fell from 414 to 74 and the
       power of the clock cells from 3.35 to 1.08 mW, and the top's drop from 3.41% and
       2.96% to 1.00% and 1.35% (runs r12 and r13).
   * - clock insertion
     - The mean insertion from core_clk to the top's registers is 316.8,
       226.5 and 176.3 ps at SS, TT and FF in the flow's timing, against
       308.6, 223.0 and 174.9 ps in release 1.0, and the apb_clk insertion
       fell from 155.8 to 91.4 ps at SS (integration notes, section 2). The
       tile's own tree and insertion are unchanged.
   * - timing views
     - Each Liberty view is bounded by its own layout under the block's
       constraints and derates, and its SPEF is extracted with the
       platform's via resistances. The views trial compares every view with
       the signed-off layout and fails beyond 2 ps (run r11).
   * - tests
     - The engines run disables an engine while it holds its last segment,
       which catches tile mutant 28. The other survivors are argued or
       listed (Mutant survivors and their tests).
   * - flat timing
     - The annotation check resolves ports as well as pins, which removes
       the twelve "NULL not found" warnings.

6.2 Sign-off verdicts
---------------------

The verdicts of the whole runs of r13 and of the release runs on the same
build are given in the following table.

.. list-table::
   :header-rows: 1

   * - Level
     - make signoff (r13)
     - signoff run --release
   * - bcjr_tile
     - SIGNOFF PASS, 26 passed
     - SIGNOFF PASS, 27 passed
   * - bcjr_top
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed

The release runs add the record check, which compared each level's figures
with runs/signoff.csv as the whole run recorded them, and passed.

6.3 Open items
--------------

- Mutant survivors: tile 101 shows only from a random power-up state, which
  the mutants check never starts from, and top 27 and 104 move a counter
  snapshot within the span that the interface leaves free. The other six
  are argued equivalent in the record.
- The drop is static only. The timing views were compared with the layout
  in func mode at SS and FF, not in shift mode or at TT.
- The block drop check draws every tile's current from the one tile run, and
  its summed method is conservative by about 3.6 mV at the band sites
  against the coupled solve, which it also reports.
- The views must be timed with at least the block's 5% derates (integration
  notes, section 8).

7 Release 1.0
=============

Release 1.0 is the block as built by make signoff from a clean checkout of
commit 811bbd3 (run r09), recorded in commit 1c54610. The block was not
signed off: both levels passed every sign-off check but the static IR drop.

7.1 Contents
------------

The release holds the sources from which make rebuilds every view. None of
the views is committed. They are listed in the following table, and release
1.1 holds the same set.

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

7.2 Sign-off verdicts
---------------------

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

7.3 Open items
--------------

- Static IR drop of the tile: 0.65% on VDD and 0.70% on VSS against its 0.5%
  share, set by the input registers and clock leaves along its south edge.
- Static IR drop of the top: 3.41% on VDD and 2.96% on VSS against its 2.5%
  share, set by the clock buffers where the control corner meets the street.
  The block drops 4.06% on VDD and 3.66% on VSS against the requirements' 3%.
- The top's levels check, which follows the tile's open run.
- Mutant survivors noted by sign-off (six in the tile, four at the top) had
  no better test yet.
- The timing views read 14 to 43 ps more output setup margin and 15 to 33 ps
  more input hold margin than the sign-off layouts of run r09 (Trial of the
  hand-off views, section 5).
