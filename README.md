# Murdochite-BCJR

Murdochite-BCJR is a sliding-window max-log BCJR detector for precoded PAM4 over
a 1+D channel, one of the ten detector slices of a 200G single-lane optical
module. It takes 16 six-bit samples per cycle of a 1.418 GHz core clock and
returns two bit LLRs for each of 8 symbols per cycle. The block is twelve
identical engine tiles (`bcjr_tile`) under a control top (`bcjr_top`) in ASAP7,
hardened at both levels, 170,036 cells in all by sign-off's count (run r13).

![Routed top: two rows of six tiles, the street between them, the control
corner at the south-west and the keep-out at the north-east](doc/images/bcjr_top.png)

The pictures are the routed top and tile of run r13 (doc/images/bcjr_top.png
and doc/images/bcjr_tile.png), drawn by `make picture`.

## Targets and results

Every figure below comes from run r13, one `make signoff` from a clean
checkout of commit `9b83a65` (release 1.1, RTL frozen at `75ee0ef`), unless
the row names another source (Murdochite-BCJR run records, in runs/).
Sign-off means the machine's `signoff` command.

| Target | Requirement | Measured | From |
|---|---|---|---|
| Setup, tile | met at SS, 0.63 V, 100 C, 5% OCV, 705 ps | +25.5 ps | tile sign-off |
| Hold, tile | met at FF | +10.0 ps | tile sign-off |
| Setup, top | met at SS | +85.9 ps | top sign-off |
| Hold, top | met at FF | +9.3 ps | top sign-off |
| Setup and hold, flat | met in every mode | func SS +25.5 / +25.6 ps, FF hold +9.3 ps, LLR return +109.7 ps; shift SS +229.3 / +26.8 ps, FF hold +9.3 ps | flat timing on sign-off parasitics |
| Recursion loops | one step per cycle, no exception | all 24 loops at least +34.1 ps | runs/loop_slack.rst |
| Clock skew between levels | at most 30 ps | mean -2.4 ps at SS and +3.1 ps at FF, worst tile -6.6 / +6.8 ps | level skew |
| Throughput | 8 symbols per cycle | 8.000 (11 engines 7.333, 8 engines 5.333) | bench runs workload, engines |
| Segment latency | at most 97 cycles | 92 | every bench run |
| SLVT share | at most 28% of cells | tile 12.17%, top 23.56% | vt_mix |
| Flat utilization | 68% at RTL freeze, about 2:1 | 68.4% at freeze, 73.30% routed, 289.008 x 144.84 um | flat_utilization |
| Power | (workload) | 134.67 mW, each tile 10.73 mW, clock cells of the top 1.08 mW | sign-off power, clock_power |
| Static IR drop, tile | 1.0% per rail (share of 3%) | 0.65% VDD, 0.70% VSS | tile sign-off |
| Static IR drop, top | 2.0% per rail (share of 3%) | 1.00% VDD, 1.35% VSS | top sign-off |
| Static IR drop, block | 3% per rail at every cell | 2.05% VDD, 2.06% VSS at the worst tile cell (1.53% / 1.56% solved as one network) | make block-drop |
| Timing views | no port more optimistic than the layout | every port at least 0.44 ps less slack than the layout at SS and FF | make views-trial |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (26 passed), top PASS (29 passed) | whole runs |
| Release | signoff run --release | tile PASS (27 passed), top PASS (30 passed), record checks passing | release runs |

## Status

The block is **signed off**: both levels end SIGNOFF PASS in the whole
sign-off of commit `9b83a65` and in `signoff run --release`, signoff/pending
is empty, and the project's own checks pass, the block drop check among
them. This is release 1.1, whose notes are in doc/release_notes.rst; the
repository carries no release tag. The block drop check, the views trial
and the loop-slack table were run on that build with the scripts of later
commits (runs/r13_release.rst, section 1).

Open, and listed in the release notes: three mutant survivors that no bench
run can catch, the drop is static only, and the timing views were compared
with the layouts in func mode at SS and FF only.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's check, sign-off's lock, design, bench, coverage
and mutants checks at both levels, the layout flow at full size through GDS
with a gate on the last stage, sign-off's early checks on each placed layout,
the project's own checks and simulations, and the equivalence of the last
netlists with the RTL (11 minutes 56 seconds in a clean clone of commit `04c7402`, with an empty HOME). `make signoff` rebuilds every level to GDS and runs the whole
sign-off at both levels, the own checks, flat timing and the block's static
drop at every tile cell (checks/README.rst). `make views` builds
the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under build/, and
`make views-trial` reads them as a user would.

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
| tests/cases/ | golden segments and their generator |
| constraints/ | SDC of each level, by mode |
| flow/ | layout stages of each level and the shared scripts |
| tools/ | everything that names a tool: synthesis script, tool commands, hooks, equivalence job |
| checks/ | the project's own checks, simulations, flat timing, drop breakdown, block drop, clock cells and views trial |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | table of runs, their records and the loop-slack table |
