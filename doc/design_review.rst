==================================
Murdochite-BCJR design review
==================================

The plan was worked through concrete cases for ordinary operation, for limits,
errors and mode changes, and for its budgets. Every fault that could be shown
with a failing case was fixed in the specification before the RTL was written.
A second pass over the plan added cases S1 to S3, and a review of the drop
shares and of the top's clock tree added R14 to R18. The units that release
1.2 changed for power were reviewed against the specification before their
layout, for resets, scan shift and an engine disabled in mid-segment, which
added R19 to R23, and the outline derived again from that RTL added R24 and
R25. The plan of speed grade 1500, release 1.2's RTL at 0.666 ns in release
1.2's outline, added R26 to R29, and its first sign-off added R30 to R32.
The hand-off package of release 1.5 added R33 to R36, and release 1.6
R37 and the second and third cases of S1.
The testbench runs named
below are entries of the bench's plusargs list, and the layout runs are
recorded under runs/.

1 Findings
==========

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile's busy line is high about 89 of every 48 cycles, so every engine looks busy and the block carries about 4.2 symbols per cycle.
     - high
     - The distributor counts 48 cycles from each engine's last beat 0, and the tile has no status port.
     - bench run workload (8.000 symbols per cycle, no drop)
   * - R2
     - The round-robin pointer advances on a drop: with 11 engines each takes every second offer and the block carries 4.0 symbols per cycle instead of 7.33.
     - medium
     - The pointer advances only on an assignment.
     - bench run engines (7.333 and 5.333), bench run broken (one drop beyond an early start at full load)
   * - R3
     - alpha(31) is read in the cycle it is produced, so LLR 31 takes the previous segment's entry.
     - medium
     - alpha(31) is bypassed from the forward state register, and the buffer is written from that register.
     - bench run golden (every LLR compared, segments whose alpha differ)
   * - R4
     - Levels committed by two writes: segments in between decode with a set that nobody wrote.
     - medium
     - Staging registers and a commit register; a commit while pending fails with apb_pslverr.
     - bench run commit
   * - R5
     - Tile outputs at 200 ps plus 500 ps of street leave 5 ps of a 705 ps cycle for uncertainty, setup and OCV.
     - medium
     - Tile outputs at the pin by 150 ps and 480 ps for the street; any stage added is passed once by every tile.
     - top timing at SS on the tile's views (run r05), flat timing (worst LLR return path)
   * - R6
     - A core reset clears the snapshot while the APB side samples it, so a status read returns zero or a torn count with no error.
     - high
     - Holding and snapshot registers have no reset and load only while idle; a read overlapping a core reset returns a complete snapshot or apb_pslverr.
     - bench runs reset_read and reset_commit
   * - R7
     - With the enables at 0 from power-up the engine clock gate never opens, the tile is never reset and random llr_valid reaches the output.
     - medium
     - The clock gate is held open while its tile is in reset.
     - gate-level runs from random starts, bench run engines (all disabled)
   * - R8
     - The distributor accepts a segment three cycles after its own release, before a deeper branch releases the tiles.
     - medium
     - Every branch of the core reset tree has the same depth.
     - bench run reset_phase (start in the first open cycle)
   * - R9
     - A core reset of about 10 cycles falls between two apb_clk edges; the core waits for a resend that never comes and drops every segment.
     - medium
     - The core asks with a level, cfg_want, that resets to asserted and falls when a configuration arrives.
     - bench run reset_phase (minimum length in each phase of apb_clk)
   * - R10
     - About 280 nets cross the first tile column boundary against 291 tracks of an 8 um street.
     - high
     - 12 um street, street cells fed from M7, tile status port removed. The broadcast on M6 and the LLR chain on M4 hold only for nets that span two tiles or more, because the street's supply via stacks cut about half of its M6 tracks (run r05).
     - top global route with no overflow, congestion map in runs/ (run r05)
   * - R11
     - With a 40 um bump grid the top drops 1.8 to 2.7% against a 2.0% share.
     - medium
     - Limit split 0.5% tile and 2.5% top, bumps modelled as feed points across their pads, strap widths from the trial power.
     - ir check at both levels: open in run r06 (tile 0.86% against 0.5%, top 3.91% against 2.5%), shares revised by R15, and the release run r13 at 1.0% and 2.0%
   * - R12
     - Tile density after the tree, scan and repair reaches 81 to 93% on M1 to M5.
     - medium
     - The tile is routed alone at its post-growth density before the outline is frozen.
     - tile routed alone with no overflow and no violation (run r03)
   * - R13
     - Tile and top builds in series take about 65 minutes against CI's aim of 30.
     - low
     - CI may build the top on the tile's views after its clock tree, alongside the tile.
     - CI time in runs/ (4 minutes 42 seconds for make test in a clean clone, both levels serial)
   * - R14
     - The top's analysis spreads a tile's current evenly over its 144 pin sites a rail, while in the tile's own run the site at y = 3.3 um feeds the street-edge band at 1.6 to 2.6 times the mean power density (about 10.8% of its strap's current) and holds the tile's worst cells, so the two level checks do not show the block's drop there.
     - high
     - A project check of the block's drop at every tile cell: the top's grid solved with each site's current from the tile's own run, and the tile's grid with each site held at the top's voltage, against 3% per rail, with the top's drop at the band sites reported on their own (checks/ir/block_drop.py).
     - block drop check on the release run r13, and its failure on a bad input (checks README)
   * - R15
     - The shares rested on older grids: the tile's 0.65% and 0.70% are of the revised grid, the top's upper grid measured 1.6 to 2.0 mV where 1.8 to 2.7% was estimated, and the top's drop at the tile pins came from the r06 trial.
     - high
     - The shares (tile 1.0%, top 2.0%) are derived from the measured parts in the specification's power grid section, with the top's drop at the tile pins measured on the current grid.
     - specification section 7.3, block drop check (run r13)
   * - R16
     - The balancing delay of about 150 ps between the tile pins and the top's registers cannot shrink, only move, and the present tree builds it as about 264 leaves in 320 um2.
     - medium
     - One trunk of small buffers a region of the top's registers, placed along the street, a tree on each trunk's tap, the corner's fence lifted while the trees are built, leaves sized to their load.
     - run r12 (clock cells 414 to 70, clock power 3.35 to 1.06 mW, the top's drop 3.41% to 0.90% on VDD), run r13
   * - R17
     - Hold margins (+8.8 ps top at FF, +10.1 ps on smp_*, +10.5 ps on the tile's segment inputs) are smaller than what a rebalanced tree can move at FF, and the top's hold repair reads the tile's Liberty, which gave 15 ps more segment-input hold than the layout.
     - medium
     - Timing views bounded by their layouts first (run r11); the trunks trimmed after routing so that the skew between levels stays within about 5 ps at SS and FF.
     - flat hold at FF in func and shift on sign-off parasitics and level skew at SS and FF (run r13)
   * - R18
     - A shorter tile tree changes the released interface (the mean insertion of 308.6, 223.0 and 174.9 ps) and the tile's own drop, since its worst point is a clock leaf.
     - medium
     - The tile's tree is kept; the top's drop was closed at the top's own tree.
     - tile layout unchanged from release 1.0 (run r10), insertion table of the integration notes (run r13)
   * - R19
     - The tile's four-state check still drives beat 0's tag, levels and shift in the cycle of its select. On the release 1.2 tile the header is written a cycle later from the zeros of beat 1, so the segment leaves with tag 00, yet the check passes, since it only asks for known outputs.
     - low
     - The check drives data a cycle after its select, as the top does, and fails a beat that leaves without the segment's tag. The old stimulus now fails it (4 of 4 beats with the wrong tag).
     - make four-state (tile RTL and netlist)
   * - R20
     - The specification still gave the release 1.1 tile ports: pin registers, data taken with its select, and 200 ps for the pin register's path behind the 450 ps input budget. On release 1.2 each sample bit drives 8 bank flops and each header bit 2, behind the banks' clock gates, with no pin register.
     - medium
     - Sections 3, 4.2, 5 and 8.1 give the one-cycle lead of the beat control, the gated banks and the input budget for the new fanout.
     - tile sign-off, input port slack at SS and hold at FF in func
   * - R21
     - A comment in the distributor still said that the levels load two cycles after the enables; the commit crossing now loads them three cycles after.
     - low
     - Comment corrected.
     - none needed
   * - R22
     - The distributor used its new broadcast registers ahead of their declaration, which synthesis and the simulator accept with a warning and a stricter tool can refuse.
     - low
     - Declarations moved to the module's declaration block.
     - synthesis of the top without the warning
   * - R23
     - The 74 buffer clock gates of a tile hang on core_clk, so their clock pins and the tree to them toggle in every cycle, also in a disabled engine. Release 1.1's disabled engine stopped all but two flops.
     - low
     - None in the RTL. A gate behind the engine gate would put a second gate into every buffer's clock path, and at the workload every engine is busy. A disabled engine draws 1.00 mW against an enabled engine's 5.99 mW at the 11-engine load (TT). Of that, 0.40 mW is the 29 clock buffers from core_clk and the clock pins of the engine gate, the 74 buffer gates and the LLR unit's two stage gates, and 0.54 mW is sample data reaching the stopped sample-buffer flops and the seg_data repeaters.
     - sign-off power at the workload (run r16); sign-off power on bench run engines, u_tile[0] enabled and disabled (run r21, make power-disabled)
   * - R24
     - The clock gates take a sixth of the tile's cell area out, and release 1.1's outline is kept, so at release 1.2's freeze the flat utilization is 61.02% against the requirements' 68%.
     - medium
     - The outline is derived again from the frozen RTL: tiles of 38.448 x 62.1 um, 85% full once routed, in a die of 270.864 x 136.2 um.
     - flat utilization check, 69.58% (run r19)
   * - R25
     - The smaller tile's clock tree is one level deeper, so its insertion, part of the released interface (R18), rises by about 20 ps. Slowing the top's trunk stages rank by rank then holds the top's mean only to -7.1 ps at SS and +4.6 ps at FF from the tiles, and a set chosen for the top's mean alone leaves the corner's registers 20.5 ps late and the collector's 16.9 ps early.
     - low
     - Each trunk takes the count of slowed stages that brings its own registers nearest the tiles' at the worse of SS and FF.
     - trunk trim report and level skew check on sign-off parasitics, integration notes' insertion table (runs r18 and r19)
   * - R26
     - The top's constraints bound core_rst_n, apb_rst_n and both clock crossings by a literal set_max_delay of 705 ps, and the grade's limits allow at most 0.666 ns, so the grade's sdc check fails. A bound taken from the period of each mode would be 10 ns in shift and fail again.
     - high
     - The constraints read the functional core period (CORE_PERIOD_PS, 705 ps when none is given, 666 ps in the grade's configurations and flow), and the four bounds take it in func and shift alike.
     - sign-off sdc and constrained checks of bcjr_top_g1500 with 0.666 ns as the longest set_max_delay, and release 1.2's routed DEFs byte for byte those of run r24 (runs r27 and r28)
   * - R27
     - make copied the constraints into the hand-off views as they are, and the views trial timed core_clk at a literal 705 ps, so the grade's views would be timed 39 ps too easily and nothing would fail.
     - medium
     - make writes each grade's view SDC with its period fixed in it (flow/common/fixed_period_sdc.py), and every own check that times the block takes the period of the grade that it checks from CORE_PERIOD_PS.
     - the grade's views trial at 666 ps, seen to fail on a view written at 705 ps (views trial notes), and make g1500-checks (run r28)
   * - R28
     - The tile has about 3% of area headroom in its fixed outline, while synthesis at a tighter period commonly adds 8% or more of cell area.
     - medium
     - Synthesis at 666 ps added 2.1% (1,650.6 against 1,616.1 um2), and the routed tile holds 2,031.4 um2 of cells (87.6% of its core) with 18.1% SLVT. No Vt, flop or placement change was needed.
     - the grade's tile routed alone with no overflow and no router violation (run r25), and its sign-off (run r27)
   * - R29
     - The tile's pin budgets are absolute, so at 666 ps the tile's pin paths take the whole 39 ps while the street keeps its spare.
     - medium
     - The split was derived again from the grade's first placed top, where both sides of every boundary group were non-negative with release 1.2's budgets and the street kept +34 ps on the segment inputs and +59 ps on the LLR return. A split that gave the tile 10 and 19 ps more grew the top's hold repair and left global-route overflow in the street, so the grade keeps inputs at 450 ps and an output delay of 555 ps, written into the tile's constraints by period.
     - flat timing of the grade at SS with each boundary group's tile and top sides (runs r25, r26 and r28)
   * - R30
     - The bench's reset_phase test searched at most 4,000 core_clk cycles for the count after which core_clk and apb_clk return to the same phase. At 666 ps against 10 ns that count is 5,000 (2,000 at 705 ps), so reset_phase at 666 ps stopped with "bench cannot predict", and the grade's coverage, mutants and gate-level runs with it.
     - high
     - The search runs up to 10,000 cycles. For periods in whole picoseconds the count is the apb_clk period in ps divided by the greatest common divisor of the two periods, so it never exceeds 10,000. The bench changes in that line alone.
     - bench run reset_phase of bcjr_top_g1500 and bcjr_tile_g1500 at 666 ps and of bcjr_top and bcjr_tile at 705 ps, with the grade's coverage, mutants and gate-level runs (run r30)
   * - R31
     - The tile's constraints load every output with 10 fF, but in the grade's top the worst net that a tile output drives holds 21.3 fF (tile 0's LLR outputs, 20.4 fF of it wire, run r28), so the tile's own sign-off passed on a lighter load than the top gives it, and flat timing left the tile's outputs +2.7 ps on their own side.
     - medium
     - The grade's tile takes 25 fF, the worst net rounded up to the next 5 fF, in its constraints and configuration. At that load the output path, a flop and a BUFx12f, missed the 555 ps output delay by 11 ps in the flow, so the grade's output delay is 535 ps, which the street's +47.9 ps on the LLR outputs covers (run r28). Release 1.2 keeps 10 fF and 555 ps.
     - make tile-load on the grade top's sign-off parasitics, seen to fail against 10 fF, on the grade top rebuilt on the new views (23.1 fF, run r29), and the grade's tile sign-off and flat timing (runs r29 and r30)
   * - R32
     - reset_phase applies the minimum core reset 0 to 14 core_clk edges after an apb_clk edge. At 705 ps a 10 ns period holds at most 15 core_clk edges, so that is every edge. At 666 ps it holds 15.02 cycles, and one period in 67 to 83, by the apb_clk phase, holds a sixteenth edge, less than 10 ps before the next apb_clk edge, which the locked bench never applies.
     - low
     - The locked bench stays as it is. A copy of it, generated by make with reset_phase extended, waits for a period that holds a sixteenth edge and resets on it, and runs as an extra bench of both grade configurations.
     - extra bench bcjr_offset_tb at 666 ps (resets 3 to 9 ps before the apb_clk edge, seeds 1 to 3), seen to fail at 705 ps, where no period holds such an edge (run r30)
   * - R33
     - No hand-off view was committed, so sign-off's rebuilt check had nothing to compare and nothing showed that the views a chip takes equal the signed-off layout. Two builds of the same layout also gave GDS and SPEF that differed in their write dates alone, so no sha256 of them could hold.
     - medium
     - The GDS and SPEF are written with their dates cleared. make handoff copies each release's abstracts, timing views and constraints into build/handoff with a manifest of the sha256 of every view, the routed netlists, GDS and SPEF included, and make handoff-update copies them into the committed folder handoff/. Every configuration names its committed views under [[rebuilt]].
     - rebuilt at all five configurations, sha256sum -c on both manifests (run r31)
   * - R34
     - The own checks that stand for targets sign-off does not measure had each been seen to fail once on a bad input by hand, but no whole run showed it, so a check broken later could pass unnoticed.
     - medium
     - Each has a [[fault]] in the configuration whose target it serves, which damages a copy of the file that the check reads (checks/faults/plant.py) and names the message that the check must print. The block drop reads the sign-off runs through links, because sign-off's copies keep only each run's report.
     - faults at all five configurations, 35 faults (run r31)
   * - R35
     - The power was given at the typical corner alone, which sign-off's power check uses, while a chip's budget needs the worst case with the leakage apart. Sign-off counts each tile at the top with the tile's own typical run at every corner.
     - low
     - make corner-power runs the power check at SS, TT and FF on each level of both grades and builds the block from the top's own cells and twelve tiles at the same corner (integration notes, section 13.1).
     - make corner-power (run r31)
   * - R36
     - The static drop limit was judged at the workload's average power only. The tile's busiest cycle draws 1.50 times its average and the top's own cells 1.25 times theirs, and a cycle of high local current at a tile's worst point drops more there than the busiest cycle of the whole tile.
     - medium
     - Each level's busiest cycle is found from the sign-off netlists' VCD and confirmed by sign-off's power check over a one-cycle window, and sign-off's drop runs on it, with every tile at the highest tile's busiest cycle at the top and the tile's local cycle besides. Every figure holds its share and the block its 3% at both grades. The within-cycle drop, which no solver here computes, stays open, and the layouts carry no decap cells.
     - make busiest-drop and make g1500-busiest-drop, with their bad inputs (run r31)
   * - R37
     - The SLVT share of the tops was measured on the placed DEF, before the clock tree, global route and ECO stages repair and resize cells, so the figure given was not that of the delivered layout.
     - low
     - make vt-mix and its planted faults read the routed DEF of every level, the top at 1.418 GHz and the grade's top included.
     - make vt-mix, make eco-checks and make g1500-checks, faults vt_mix_tile and vt_mix_top (run r32)
   * - S1
     - A core reset shorter than an apb_clk period lets the core take an unstable holding register or reload the snapshot while the APB side samples it. At power-up the APB side acts on apb_rst_n only from the third apb_clk edge after the pin falls, so a minimum core reset can end while an unreset APB side still raises the commit request with a set that nobody committed. After a short core reset during a counter read, the first acknowledge rewrites the fail flag while the APB side answers from it.
     - high
     - The receiving side of each handshake acts only on a rising edge of its synchronized request, and a request already high after a core reset is acknowledged without loading. The commit crossing arms that rule only while the apb_rst_n pin, synchronized into core_clk, reads high. The snapshot crossing writes its fail flag once for each request, at the first acknowledge, and keeps it through a core reset (specification, section 6.3). Release 1.2's top has the first rule alone, the tops of release 1.6 all three.
     - bench runs reset_read, reset_commit and reset_phase, gate-level runs from random starts, the benches bcjr_powerup_tb and bcjr_read_fail_tb (make crossing-benches), and their planted fault, which puts release 1.2's crossings back (run r32)
   * - S2
     - An early smp_start puts the abort of segment A (tile 3) and beat 0 of segment B (tile 4) into one cycle; a tile that qualifies the abort with seg_sel discards B and delivers A with stale samples.
     - medium
     - seg_abort is shared and not qualified by seg_sel: it aborts the tile with an open segment, and a tile receiving beat 0 ignores it.
     - bench run broken (early start after an idle gap, next engine free)
   * - S3
     - The order of the two LLRs within a pair was not stated, so symbols 1 and 3 could be exchanged at the Hamming decoder.
     - medium
     - Bits 9:5 hold the left Gray bit's LLR and bits 4:0 the right bit's, in the interface specification, the reference model and the integration notes.
     - bench run golden, reference model check

2 Checked and found sound
=========================

The number formats were checked by the reference model's own check against
plain max-log with unbounded integers over random segments with extreme levels
and samples. One segment was worked cycle by cycle to 92 cycles against 97.
Twelve tiles leave their segments at cycles 4n + 89 to 4n + 92 at the ports
with no gap or overlap, exactly 8 symbols per cycle.

The release 1.2 units were also run side by side with release 1.1 in the
comparison testbench (tests/benches/bcjr_compare_tb.sv, make compare), which
drives release 1.1 from commit 154a199 and release 1.2 with the same
stimulus, compares every output port at every falling edge of either clock,
and fails when a buffer clock gate of a release 1.2 tile is open while its
engine gate is closed. In run r20, 84 random starts in the two-state
simulator and 4 runs from unknown state in the four-state simulator, each of
150,000 cycles, passed, with engines disabled in mid-segment, resets during
buffer writes and with a commit pending, headers beside a levels load,
aborts beside another engine's header and segments 48 cycles apart on one
engine. A core reset entering during a commit load was reached in 23 of the
88 runs. The same testbench failed on every seed with the levels loaded two
cycles after the enables, with an output gate without its reset term and
with an engine gate without the output valid term (make compare-faults).
An earlier run of this comparison, over the same count of starts, was made
with a bench that was not kept; the figures above are those of run r20.
Gating checks, input slack and hold at the new bank inputs were left to the
layouts' timing.

The metal revision ECO of release 1.3 was run in the same testbench against
release 1.2 (make compare-eco, 16 random starts of 150,000 cycles in run
r20). Every output was equal in every cycle except INFO[15:12] in the 1,770
cycles that completed an INFO read, where release 1.2 read 0 and the ECO
copy 1. The comparison fails without the patch and with the field moved to
INFO[19:16].
