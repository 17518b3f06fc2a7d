# Murdochite-BCJR

Murdochite-BCJR is a sliding-window max-log BCJR detector for precoded PAM4 over
a 1+D channel, one of the ten detector slices of a 200G single-lane optical
module. It takes 16 six-bit samples per core clock cycle and returns two bit
LLRs for each of 8 symbols per cycle. The block is twelve identical engine
tiles (`bcjr_tile`) under a control top (`bcjr_top`) in ASAP7, hardened at
both levels, in two speed grades built from the same RTL and testbench:

- **Release 1.3 at 1.418 GHz** (705 ps): release 1.2, 115,604 cells in all by
  sign-off's count (run r19), with one metal-only ECO that gives INFO a metal
  revision field (INFO[15:12] reads 1), on M1 to M3 alone (run r22).
- **Speed grade 1500 at 1.5 GHz** (666 ps, release 1.4): release 1.2's RTL
  built again on its own base layers in release 1.2's outline, with release
  1.2's abstract, so it drops into the same floorplan; 120,464 cells in all
  (run r30). INFO reads as in release 1.2.

Both are signed off: run r31, one `make signoff` from a clean checkout of
commit `b400628` (release 1.5, the hand-off package), gave SIGNOFF PASS at
all five configurations and at `signoff run --release` on each, with every
routed DEF byte for byte that of run r30. The views that a chip takes are
committed in handoff/ with a manifest of the sha256 of every view, and
sign-off's rebuilt check holds them to each whole run.

![Routed top: two rows of six tiles, the street between them, the control
corner at the south-west and the keep-out at the north-east](doc/images/bcjr_top.png)

The pictures are the routed top and tile of run r19 (doc/images/bcjr_top.png
and doc/images/bcjr_tile.png) and of the grade (doc/images/bcjr_top_g1500.png and
doc/images/bcjr_tile_g1500.png, from run r29's working build, whose routed
DEFs run r30 rebuilt byte for byte), drawn by `make picture` and
`make g1500-picture`, and the ECO's region of the
control corner (doc/images/eco_region.png), drawn by `make eco-picture`
from the ECO build, with the three rewired spares and the eight changed
nets named.

## Targets and results

The 1.418 GHz column comes from run r19, one `make signoff` from a clean
checkout of commit `9caffb6` (release 1.2), repeated with the same layouts
and figures by runs r23, r24, r28, r30 and r31. The 1.5 GHz column comes
from run r30, one `make signoff` from a clean checkout of commit `89c40be`,
repeated with the same layouts and figures by run r31. The rows for power
at each corner, the drop at the busiest cycle, the committed views and the
planted faults come from run r31, from a clean checkout of commit
`b400628` (Murdochite-BCJR run records, in runs/). Sign-off means the machine's `signoff` command. Timing is at SS,
0.63 V, 100 C with 5% OCV for setup and at FF for hold.

| Target | Requirement | 1.418 GHz (release 1.2, 1.3) | 1.5 GHz (speed grade 1500) |
|---|---|---|---|
| Power | at most 94 mW at the workload | 65.85 mW, each tile 4.98 mW | 73.85 mW, each tile 5.59 mW |
| Power at SS, TT, FF (block, leakage) | figures for the chip's budget | 57.31 (2.54), 65.85 (0.37), 86.55 (0.23) mW | 64.89 (3.49), 73.86 (0.51), 97.02 (0.32) mW |
| Setup, tile | met at the grade's period | +29.8 ps | +8.2 ps |
| Hold, tile | met at FF | +8.0 ps | +8.9 ps |
| Setup, top | met at SS | +70.7 ps | +78.2 ps |
| Hold, top | met at FF | +9.3 ps | +9.3 ps |
| Flat timing | met in every mode | func SS +32.3 ps, FF hold +8.0 ps, LLR return +71.0 ps | func SS +15.1 ps, FF hold +8.9 ps, LLR return +89.5 ps |
| Boundary split, flat at SS | both sides non-negative | inputs tile +27.5 / top +14.8 ps, outputs tile +20.9 / top +36.2 ps | inputs tile +9.3 / top +47.0 ps, outputs tile +18.1 / top +67.1 ps |
| Clock gating | met at SS and FF | setup SS +173.5 ps, hold FF +84.2 ps | setup SS +137.3 ps, hold FF +86.5 ps |
| Recursion loops | one step per cycle, no exception | all 24 at least +36.5 ps | all 24 at least +21.5 ps |
| Clock skew between levels | at most 30 ps | worst tile +5.9 / +9.6 ps (SS / FF) | worst tile -11.6 / +8.0 ps |
| Throughput, latency | 8 symbols per cycle, at most 97 cycles | 8.000, 92 | 8.000, 92 |
| SLVT share | at most 28% of cells | tile 17.94%, top 17.76% | tile 18.37%, top 16.64% |
| Tile cells | about 2,040 um2 in 2,319.7 um2 of core | 1,975.6 um2 (85.2%) | 2,052.5 um2 (88.5%) |
| Flat utilization | 68%, outline fixed | 69.58%, 270.864 x 136.2 um | 72.20%, the same outline |
| Static IR drop, tile | 1.0% per rail | 0.53% VDD, 0.47% VSS | 0.57% VDD, 0.43% VSS |
| Static IR drop, top | 2.0% per rail | 0.96% VDD, 1.44% VSS | 1.02% VDD, 1.57% VSS |
| Static IR drop, block | 3% at every tile cell | 1.10% VDD, 1.12% VSS | 1.18% VDD, 1.21% VSS |
| Drop at the busiest cycle | tile 1.0%, top 2.0%, block 3% per rail | tile 0.60%, top 1.65%, block 1.85% (worst rail) | tile 0.71%, top 1.82%, block 1.90% (worst rail) |
| Committed views | equal to each whole run's | rebuilt PASS (tile, top, ECO top) | rebuilt PASS (tile, top) |
| Own checks | each caught a planted fault | faults PASS: tile 4, top 9, ECO top 7 | faults PASS: tile 5, top 10 |
| Abstract | the grade drops in for release 1.2 | release 1.2's | byte for byte release 1.2's (make g1500-boundary) |
| Tile output load | the tile's budget covers the top's nets | 10 fF budget, 20.5 fF worst, covered flat (+20.9 ps) | 25 fF budget, 23.1 fF worst (make tile-load) |
| Sign-off | SIGNOFF PASS | tile, top and ECO top PASS (runs r23, r24, r28, r30, r31) | tile and top PASS (runs r30, r31) |
| Release | signoff run --release | PASS at all three (runs r23, r24, r28, r30, r31) | PASS at both (runs r30, r31) |

The grade's sign-off figures are those of run r30, the flat, loop, skew,
boundary, load and drop figures those of its own checks (make
g1500-checks) in the same run; run r31 gave them again. The power at SS and
FF builds the block from the top's own cells and twelve tiles at the same
corner, because sign-off counts each tile at the top at TT. The busiest-cycle
row gives each level's worst rail at its busiest cycle or at the tile's
local cycle, whichever is higher, with every tile at the highest tile's
busiest cycle (integration notes, section 13).

## Status

**Release 1.5, the hand-off package of both grades, is signed off.** It
changes no RTL, testbench, constraint or layout. Run r31 rebuilt every
level with routed DEFs byte for byte those of run r30 and gave SIGNOFF PASS
at bcjr_tile, bcjr_top, bcjr_top_eco, bcjr_tile_g1500 and bcjr_top_g1500,
in the whole run and at --release, with rebuilt and faults passing at all
five. Its own checks pass, the busiest-cycle drop among them, signoff lock
passes and the pending list is empty.

- **Release 1.3 (1.418 GHz)**: release 1.2's tile under the ECO top, whose
  views are committed in handoff/release_1_3. Release 1.2's own top is
  superseded by the ECO top.
- **Speed grade 1500 (1.5 GHz, release 1.4)**: its tile and top, whose
  views are committed in handoff/g1500.

Each handoff/ folder holds the abstract, the timing views at SS, TT and FF
and the constraints of both levels, and a manifest with the sha256 of every
view, the routed netlists, GDS and SPEF that make builds included
(handoff/README.rst, integration notes, section 8.1). Every own check that
stands for a target sign-off does not measure has a planted fault that
sign-off's faults check runs (35 in all, checks/README.rst). The power is
given at SS, TT and FF with the leakage apart, and the drop limits hold at
the workload's busiest cycle (integration notes, section 13). Checks that
stay not applicable: antenna everywhere (the kit has no antenna rules),
frozen at all but the ECO top, and macros and levels at the tiles, which
hold no macro (release notes, section 1.5).

Open, and listed in the release notes: the drop within a cycle is not
computed, and the layouts carry no decap cells; the block's busiest cycle
rests on the simulation's estimate, so the drop takes every tile at the
highest tile's busiest cycle; the grade's block draws 97.0 mW at FF against
the 94 mW that sign-off judges at TT; the mutant survivors of release 1.2's
tile and top stand in the grade and in the ECO top under the same numbers;
the tiles lie up to 9.6 ps after the top's registers at FF in release 1.2;
the bench's reset_phase test never applies a reset on the sixteenth
core_clk edge that one apb_clk period in 67 to 83 holds at 666 ps, which
only the grade's extra bench does (R32); the top keeps release 1.2's pins
only while it is synthesized at 705 ps, so a change that synthesizes it
again needs a fixed pin plan first; and release 1.2's tile budget of 10 fF
is below the 20.5 fF that tile 0's LLR outputs drive, which flat timing
covers (+20.9 ps on the tile's side).

The notes are in doc/release_notes.rst (release 1.5 in section 1, release
1.4 in section 2, release 1.3 in section 3). The repository carries no release tag.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's check, sign-off's lock, design, bench, coverage
and mutants checks at both levels, the layout flow of both grades at full
size through GDS side by side, each on half the threads, with a gate on the
last stage of each level, sign-off's early checks on each placed layout of
both grades, the project's own checks and simulations, and the equivalence
of the last netlists of both grades with the RTL. It also runs the ECO on
the routed top, the ECO configuration's lock, design and bench checks and
early checks, and the ECO netlist's equivalence with the patched RTL.
`.ci/run` installs the Debian packages that the scripts call and runs
`make test NUM_THREADS=8` with an empty HOME. On commit `71a3368`, with
release 1.5's records, it exited 0 in 15 minutes 43 seconds in a clean
clone, alone on the machine, and on `b400628`, the commit of run r31, in 15
minutes 21 seconds beside that run's sign-off runs. On commit `a632fe8` it
exited 0 in 13 minutes 44 seconds in a clean clone, alone on the machine, on
`a6496b8` in 15 minutes 24 seconds beside run r30's sign-off runs,
and on `271f44b` in 19 minutes 44 seconds alone on the machine (the
machine's speed varies from day to day). make
test's function step runs sign-off's lock check on bcjr_top, bcjr_tile and
bcjr_top_eco. CI checks the project out with the locked files beside it, as
in every working checkout, so the check compares them there; sign-off gives
it as not applicable only in a clone with no locked files beside it.

`make signoff` rebuilds every level of both grades to GDS, then the ECO
top, and runs the whole sign-off of the five configurations (bcjr_tile,
bcjr_top, bcjr_top_eco, bcjr_tile_g1500, bcjr_top_g1500), then the own
checks of release 1.2 (flat timing, gating, the loop table, level skew,
flat utilization, SLVT share, block drop, views trial, checks/README.rst),
of the ECO top (`make eco-checks`) and of the grade (`make g1500-checks`,
with port budgets and the grade top's boundary against release 1.2's), and
last `make power-checks`: the power at SS, TT and FF (`make corner-power`)
and the busiest-cycle search and drop of both grades (`make cycle-checks`,
`make g1500-cycle-checks`). Each whole run plants the faults of every
configuration and compares the committed views. `make release` then runs
`signoff run --release` on each configuration, each with its own --out.
`make handoff` writes the hand-off package of both releases under
build/handoff, and `make handoff-update` copies it into handoff/.
`make g1500` builds the grade alone into build/g1500 for working runs, and
`make g1500-signoff` signs it off with its own checks. `make eco` builds
the ECO top, its views and its equivalence, and `make compare` and
`make compare-eco` run the unit comparison bench against release 1.1 and
against the ECO copy. `make power-breakdown` splits each level's sign-off
power by unit and cell group. `make views` builds the hand-off views (GDS,
LEF, Liberty, netlist, SPEF, and the SDC with the grade's period fixed in
it) under build/, and `make views-trial` reads them as a user would, and
`make port-budgets` times the top's ports against their budgets.

The build needs these tools on the path: the `signoff` command (the project's
sign-off), the synthesis, place-and-route, simulation and equivalence tools
listed in tools/, OpenROAD with sta, KLayout, Verilator, ImageMagick, Python 3
(with numpy and scipy for the block drop check) and GNU make, with the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, design review, integration notes, release notes |
| rtl/ | SystemVerilog of the tile, the top and the common wrappers |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and its check |
| tests/ | golden segments and their generator, power tables for the breakdown's failure cases (cases/), a second top-level bench, the unit comparison bench and the generator of the grade's bench with the sixteenth reset offset (benches/) |
| eco/ | the metal revision ECO's RTL and testbench patches, which make applies to a copy |
| constraints/ | SDC of each level, by mode |
| flow/ | layout stages of each level, the shared scripts and the ECO's script (flow/eco) |
| handoff/ | the committed hand-off views of release 1.3 and speed grade 1500, with their sha256 manifests (generated by `make handoff-update`) |
| tools/ | everything that names a tool: synthesis script, tool commands, hooks, equivalence job |
| checks/ | the project's own checks, simulations, flat timing, drop breakdown, block drop, clock cells, power breakdown, views trial, the power at every corner and the busiest-cycle drop (power_cycle/, cycle.mk), and the planted faults' damage script (faults/) |
| signoff/ | sign-off configurations of both grades, locked limits and open items |
| designs/ | design descriptions of the tile, the ECO top and the grade's levels for sign-off |
| runs/ | table of runs, their records and the loop-slack table |
