# Murdochite-BCJR

Murdochite-BCJR is a sliding-window max-log BCJR detector for precoded PAM4 over
a 1+D channel, one of the ten detector slices of a 200G single-lane optical
module. It takes 16 six-bit samples per core clock cycle and returns two bit
LLRs for each of 8 symbols per cycle. The block is twelve identical engine
tiles (`bcjr_tile`) under a control top (`bcjr_top`) in ASAP7, hardened at
both levels, in two speed grades built from the same RTL and testbench:

- **Release 1.6 at 1.418 GHz** (705 ps): release 1.2's tile (115,604
  cells in all with release 1.2's top, run r19) under a top laid out again
  from release 1.2's RTL with release 1.3's INFO metal revision field and
  the mended reset crossings, on release 1.2's pins, outline and abstract
  (run r32). INFO[15:12] reads 1, as in release 1.3.
- **Speed grade 1500 at 1.5 GHz** (666 ps): release 1.2's tile RTL built
  again on its own base layers (release 1.4), under a top laid out again
  with the mended reset crossings (run r32), in release 1.2's outline and
  with release 1.2's abstract, so it drops into the same floorplan. INFO
  reads as in release 1.2.

Both are signed off: run r32, one `make signoff` from a clean checkout of
commit `84fbe62`, continued by hand in the same clone, gave SIGNOFF PASS at
all five configurations. The views that a chip takes are committed in
handoff/ with a manifest of the sha256 of every view, and sign-off's
rebuilt check holds them to each whole run.

![Routed top at 1.418 GHz of release 1.6: two rows of six tiles, the
street between them, the control corner at the south-west and the keep-out
at the north-east](doc/images/bcjr_top_release_1_6.png)

The pictures are the routed top of release 1.6 at 1.418 GHz
(doc/images/bcjr_top_release_1_6.png, `make eco-picture`) and the grade's
routed top (doc/images/bcjr_top_g1500.png, `make g1500-picture`), both from
the working build of commit `84fbe62`, whose routed DEFs run r32 rebuilt
byte for byte; release 1.2's top and tile of run r19
(doc/images/bcjr_top.png, doc/images/bcjr_tile.png, `make picture`); the
grade's tile (doc/images/bcjr_tile_g1500.png, run r29's working build,
whose routed DEF runs r30 to r32 rebuilt byte for byte); and release 1.3's
ECO region (doc/images/eco_region.png, drawn at commit `82b1afb`).

## Targets and results

Both columns come from run r32, one `make signoff` from a clean checkout
of commit `84fbe62`, continued by hand in the same clone when it stopped
for want of scipy, with the two new tops signed off at commit `4857ed3`
(runs/r32_release_1_6.rst). The tiles are those of runs r19 and r30, whose
routed DEFs run r32 rebuilt byte for byte, so their rows repeat those
runs' figures. Sign-off means the machine's `signoff` command. Timing is
at SS, 0.63 V, 100 C with 5% OCV for setup and at FF for hold.

| Target | Requirement | 1.418 GHz (release 1.6) | 1.5 GHz (speed grade 1500, release 1.6) |
|---|---|---|---|
| Power | at most 94 mW at the workload | 65.93 mW, each tile 4.98 mW | 73.65 mW, each tile 5.59 mW |
| Power at SS, TT, FF (block, leakage) | figures for the chip's budget | 57.38 (2.53), 65.93 (0.37), 86.66 (0.23) mW | 64.84 (3.56), 73.65 (0.52), 96.74 (0.33) mW |
| Setup, tile | met at the grade's period | +29.8 ps | +8.2 ps |
| Hold, tile | met at FF | +8.0 ps | +8.9 ps |
| Setup, top | met at SS | +69.9 ps | +62.1 ps |
| Hold, top | met at FF | +8.7 ps | +8.8 ps |
| Flat timing | met in every mode | func SS +32.3 ps, FF hold +8.0 ps, LLR return +69.3 ps | func SS +15.1 ps, FF hold +8.8 ps, LLR return +61.5 ps |
| Boundary split, flat at SS | both sides non-negative | inputs tile +26.2 / top +3.6 ps, outputs tile +20.9 / top +27.3 ps | inputs tile +4.5 / top +28.2 ps, outputs tile +18.8 / top +40.5 ps |
| Clock gating | met at SS and FF | setup SS +173.5 ps, hold FF +84.2 ps | setup SS +137.3 ps, hold FF +86.5 ps |
| Recursion loops | one step per cycle, no exception | all 24 at least +36.5 ps | all 24 at least +21.5 ps |
| Clock skew between levels | at most 30 ps | worst tile -5.7 / +6.9 ps (SS / FF) | worst tile -7.5 / +6.9 ps |
| Throughput, latency | 8 symbols per cycle, at most 97 cycles | 8.000, 92 | 8.000, 92 |
| SLVT share, routed | at most 28% of cells at each level | tile 17.94%, top 9.84% | tile 18.37%, top 27.62% |
| Tile cells | about 2,040 um2 in 2,319.7 um2 of core | 1,975.6 um2 (85.2%) | 2,052.5 um2 (88.5%) |
| Flat utilization | 68%, outline fixed | 69.88% (routed top), 270.864 x 136.2 um | 72.20% (placed top), the same outline |
| Static IR drop, tile | 1.0% per rail | 0.53% VDD, 0.47% VSS | 0.57% VDD, 0.43% VSS |
| Static IR drop, top | 2.0% per rail | 1.07% VDD, 1.52% VSS | 1.11% VDD, 1.55% VSS |
| Static IR drop, block | 3% at every tile cell | 1.10% VDD, 1.12% VSS | 1.18% VDD, 1.21% VSS |
| Drop at the busiest cycle | tile 1.0%, top 2.0%, block 3% per rail | tile 0.60% (run r31; the tile is unchanged); top and block not measured on the new top (the search had not ended) | tile 0.71% (run r31; the tile is unchanged); top and block not measured on the new top |
| Reset crossings | a set only from a reset APB side; a counter read whole or apb_pslverr | both benches pass (make crossing-benches), fail on release 1.2's RTL | both benches pass, fail on release 1.2's RTL |
| Committed views | equal to each whole run's | rebuilt PASS (tile, release 1.2's top, top) | rebuilt PASS (tile, top) |
| Own checks | each caught a planted fault | faults PASS: tile 4, release 1.2's top 9, top 9 | faults PASS: tile 5, top 11 |
| Abstract | a chip takes the top in release 1.2's place | byte for byte release 1.2's, frozen PASS | byte for byte release 1.2's, frozen PASS |
| Tile output load | the tile's budget covers the top's nets | 10 fF budget, covered flat (tile side +20.9 ps) | 25 fF budget, 18.7 fF worst (make tile-load) |
| Sign-off | SIGNOFF PASS | tile, top (and release 1.2's top) PASS, run r32 | tile and top PASS, run r32 |
| Release | signoff run --release | PASS at the tile, release 1.2's top and the top (run r32) | tile PASS; top FAIL on two faults' missing input file, mended in the configuration, not run again (run r32) |

The flat, loop, skew, boundary, utilization and drop figures are those of
the own checks (make eco-checks, make g1500-checks) on run r32's sign-off
netlists and parasitics. The power at SS and FF builds the block from the
top's own cells and twelve tiles at the same corner, because sign-off
counts each tile at the top at TT. The busiest-cycle row gives each
level's worst rail at its busiest cycle or at the tile's local cycle,
whichever is higher, with every tile at the highest tile's busiest cycle
(integration notes, section 13).

## Status

**Release 1.6, the mended reset crossings at both grades, is signed off.**
Both tops were laid out again from release 1.2's sources with the patches
of eco/, on release 1.2's pins, outline and abstract, over the unchanged
tiles. Run r32 gave SIGNOFF PASS at bcjr_tile, bcjr_top (release 1.2's
top, kept as released), bcjr_top_eco (the top at 1.418 GHz),
bcjr_tile_g1500 and bcjr_top_g1500, with rebuilt, faults and, at both new
tops, frozen passing. Its own checks pass: release 1.2's, those of the top at 1.418 GHz (make
eco-checks, whose last steps ran again after a fix to its views trial),
the grade's (make g1500-checks) and the power at every corner (make
corner-power). The busiest-cycle search and drop on the new tops had not
ended when this release landed. signoff lock passes and the pending
list is empty.

- **Release 1.6 at 1.418 GHz**: release 1.2's tile under the new top,
  whose views are committed in handoff/release_1_6. Release 1.2's top and
  release 1.3's ECO top are superseded; both keep the two faults of the
  crossings (integration notes, section 9.5).
- **Speed grade 1500 at 1.5 GHz**: the grade's tile (release 1.4) under
  the new top, whose views are committed in handoff/g1500.

Each handoff/ folder holds the abstract, the timing views at SS, TT and FF
and the constraints of both levels, and a manifest with the sha256 of every
view, the routed netlists, GDS and SPEF that make builds included
(handoff/README.rst, integration notes, section 8.1). Every own check that
stands for a target sign-off does not measure has a planted fault that
sign-off's faults check runs (38 in all, checks/README.rst). The SLVT share
is measured on every routed level. Checks that stay not applicable:
antenna everywhere (the kit has no antenna rules), frozen at release 1.2's
top and the tiles, and macros and levels at the tiles, which hold no macro
(release notes, section 1.3).

Open, and listed in the release notes (section 1.4): the two crossing
benches run as the project's own test, not as extra benches of sign-off,
because sign-off's mutants check builds the RTL without the hierarchy they
name, and the power-up bench cannot randomize the two flops that the mend
adds; a power-up during which apb_rst_n stays high cannot be mended by any
logic; INFO does not tell release 1.6 from release 1.3; the grade's routed
top holds 27.62% SLVT against the 28% cap; the top at 1.418 GHz keeps +3.6
ps on its side of the sample inputs on sign-off's parasitics but -9.2 ps on
the flow's; the grade top's release run failed on two faults whose input file sign-off's copy
left out (their needs now name it; not run again); the busiest-cycle search and the drop at the busiest cycle were not
completed on the new tops; the grade's block draws 96.7 mW at FF against
the 94 mW that sign-off judges at TT; the drop within a cycle is not computed, and the
layouts carry no decap cells; the block's busiest cycle rests on the
simulation's estimate; the mutant survivors of release 1.2's tile and top
stand in both new tops under the same numbers; the bench's reset_phase
test never applies a reset on the sixteenth core_clk edge that one apb_clk
period in 67 to 83 holds at 666 ps, which only the grade's extra bench
does (R32); and release 1.2's tile budget of 10 fF is below the load that
tile 0's LLR outputs drive, which flat timing covers.

The notes are in doc/release_notes.rst (release 1.6 in section 1, release
1.5 in section 2, release 1.4 in section 3). The repository carries no
release tag.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's check, sign-off's lock, design, bench, coverage
and mutants checks at both levels, the layout flow of both grades at full
size through GDS side by side, each on half the threads, with a gate on the
last stage of each level, sign-off's early checks on each placed layout of
both grades, the project's own checks and simulations, and the equivalence
of the last netlists of both grades with the RTL. It also lays out the top
at 1.418 GHz from the patched sources (`make eco-top`), with a gate on its
last stage, and runs its configuration's lock, design and bench checks,
its early checks and its netlist's equivalence with the patched RTL.
`.ci/run` installs the Debian packages that the scripts call and runs
`make test NUM_THREADS=8` with an empty HOME. On commit `c05f527`, with
both tops built from the patched sources, it exited 0 in 32 minutes 37
seconds in a clean clone beside the working sign-off runs; of what make
test runs, the later commits change only the configurations of the two new
tops (their [[extra_bench]] entries go) and Makefile rules that make test
does not reach. A run on commit
`4857ed3` was stopped unfinished to give run r32 the machine. On commit `71a3368`, with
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

`make signoff` rebuilds every level of both grades to GDS, release 1.2's
top among them, and the top at 1.418 GHz from the patched sources, and runs the whole sign-off of the five configurations (bcjr_tile,
bcjr_top, bcjr_top_eco, bcjr_tile_g1500, bcjr_top_g1500), then the own
checks of release 1.2 (flat timing, gating, the loop table, level skew,
flat utilization, SLVT share, block drop, views trial, checks/README.rst),
of the top at 1.418 GHz (`make eco-checks`) and of the grade (`make g1500-checks`,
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
the top at 1.418 GHz (build/eco, from release 1.2's sources with every
patch of eco/ and release 1.2's pins), its views and its equivalence, and
`make crossing-benches` runs the reset crossings' benches on a top's
patched sources. `make compare` and `make compare-eco` run the unit
comparison bench against release 1.1 and against release 1.2's sources
with the metal revision patch. The metal revision ECO of release 1.3
(flow/eco/metal_revision.tcl and its picture script) is no longer built;
it runs at commit `82b1afb`. `make power-breakdown` splits each level's sign-off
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
| tests/ | golden segments and their generator, power tables for the breakdown's failure cases (cases/), the counter-read, power-up and read-fail benches of the reset crossings, the unit comparison bench and the generator of the grade's bench with the sixteenth reset offset (benches/) |
| eco/ | patches of release 1.2's sources (the INFO metal revision field, its testbench change, and the reset crossings), which make applies to copies |
| constraints/ | SDC of each level, by mode |
| flow/ | layout stages of each level, the shared scripts, the pin plan writer, and release 1.3's metal ECO scripts (flow/eco, not built; they run at commit `82b1afb`) |
| handoff/ | the committed hand-off views of release 1.6 at 1.418 GHz and of speed grade 1500, with their sha256 manifests (generated by `make handoff-update`) |
| tools/ | everything that names a tool: synthesis script, tool commands, hooks, equivalence job |
| checks/ | the project's own checks, simulations, flat timing, drop breakdown, block drop, clock cells, power breakdown, views trial, the power at every corner and the busiest-cycle drop (power_cycle/, cycle.mk), and the planted faults' damage script (faults/) |
| signoff/ | sign-off configurations of both grades, locked limits and open items |
| designs/ | design descriptions of the tile, the tops and the grade's levels for sign-off |
| runs/ | table of runs, their records and the loop-slack table |
