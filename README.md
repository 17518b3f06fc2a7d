# Murdochite-BCJR

Murdochite-BCJR is a sliding-window max-log BCJR detector for precoded PAM4 over
a 1+D channel, one of the ten detector slices of a 200G single-lane optical
module. It takes 16 six-bit samples per cycle of a 1.418 GHz core clock and
returns two bit LLRs for each of 8 symbols per cycle. The block is twelve
identical engine tiles (`bcjr_tile`) under a control top (`bcjr_top`) in ASAP7,
hardened at both levels, 115,604 cells in all by sign-off's count (run r17).

![Routed top: two rows of six tiles, the street between them, the control
corner at the south-west and the keep-out at the north-east](doc/images/bcjr_top.png)

The pictures are the routed top and tile of run r17 (doc/images/bcjr_top.png
and doc/images/bcjr_tile.png), drawn by `make picture`.

## Targets and results

Every figure below comes from run r17, one `make signoff` from a clean
checkout of commit `e55ad06` (release 1.2, RTL frozen at `97fe7fb`), unless
the row names another source (Murdochite-BCJR run records, in runs/).
Release 1.1's figure follows in brackets where release 1.2 changed it.
Sign-off means the machine's `signoff` command.

| Target | Requirement | Measured | From |
|---|---|---|---|
| Power | at most 94 mW at the workload (release 1.2's target) | 66.09 mW (134.67), each tile 4.97 mW (10.73), the top's own cells 6.42 mW (5.86) | sign-off power, power breakdown |
| Setup, tile | met at SS, 0.63 V, 100 C, 5% OCV, 705 ps | +27.4 ps (+25.5) | tile sign-off |
| Hold, tile | met at FF | +9.0 ps (+10.0) | tile sign-off |
| Setup, top | met at SS | +73.2 ps (+85.9) | top sign-off |
| Hold, top | met at FF | +8.7 ps (+9.3) | top sign-off |
| Setup and hold, flat | met in every mode | func SS +27.4 / +17.1 ps, FF hold +8.3 ps, LLR return +73.7 ps; shift SS +241.3 / +26.8 ps, FF hold +8.7 ps | flat timing on sign-off parasitics |
| Clock gating | met at SS and FF in every mode | 924 gate enables, func setup SS +143.2 ps, hold FF +79.9 ps; shift hold FF +105.1 ps | flat timing on the layouts of run r16, equal to r17's |
| Recursion loops | one step per cycle, no exception | all 24 loops at least +32.4 ps (+34.1) | runs/loop_slack.rst |
| Clock skew between levels | at most 30 ps | mean -1.7 ps at SS and -2.5 ps at FF, worst tile -6.8 / -4.3 ps | level skew |
| Throughput | 8 symbols per cycle | 8.000 (11 engines 7.333, 8 engines 5.333) | bench runs workload, engines |
| Segment latency | at most 97 cycles | 92 | every bench run |
| SLVT share | at most 28% of cells | tile 18.75%, top 20.98% | vt_mix |
| Flat utilization | 68% at RTL freeze, about 2:1 | **61.02%** (73.30% routed in 1.1), 289.008 x 144.84 um, **open** | flat_utilization |
| Static IR drop, tile | 1.0% per rail (share of 3%) | 0.78% VDD, 0.70% VSS | tile sign-off |
| Static IR drop, top | 2.0% per rail (share of 3%) | 0.91% VDD, 1.34% VSS | top sign-off |
| Static IR drop, block | 3% per rail at every cell | 1.50% VDD, 1.40% VSS at the worst tile cell (1.22% / 1.21% solved as one network) | make block-drop |
| Timing views | no port more optimistic than the layout | every port at least 0.43 ps less slack than the layout at SS and FF | make views-trial on run r16 |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (26 passed), top PASS (29 passed) | whole runs |
| Release | signoff run --release | tile PASS (27 passed), top PASS (30 passed), record checks passing | release runs |

## Status

Release 1.2 **passes sign-off at both levels, with one requirement open**,
so the block is not done. Both levels end SIGNOFF PASS in the whole sign-off of commit `e55ad06` and in
`signoff run --release`, and the project's own checks pass, the block drop
check among them. The power target is met with 28 mW to spare. One
requirement is open and stands in signoff/pending: the flat utilization is
61.02% against 68%, because the clock gates removed a sixth of the tile's
cell area and release 1.2 keeps release 1.1's outline. Meeting it needs a
smaller outline, a new floorplan of the top. The notes are in
doc/release_notes.rst; the repository carries no release tag. Release 1.1
stays buildable from commit `154a199`.

Also open, and listed in the release notes: three mutant survivors that no
bench run can catch, the drop is static only, a disabled engine's power was
not measured, and the views trial and the gating figures ran on run r16's
layouts, whose files equal r17's.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's check, sign-off's lock, design, bench, coverage
and mutants checks at both levels, the layout flow at full size through GDS
with a gate on the last stage, sign-off's early checks on each placed layout,
the project's own checks and simulations, and the equivalence of the last
netlists with the RTL (10 minutes 17 seconds in a clean clone of commit
`e55ad06`, with an empty HOME). `make signoff` rebuilds every level to GDS
and runs the whole sign-off at both levels, the own checks, flat timing and
the block's static drop at every tile cell (checks/README.rst), in 40
minutes. `make power-breakdown` splits each level's sign-off power by unit
and cell group. `make views` builds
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
| tests/ | golden segments and their generator, power tables for the breakdown's failure cases (cases/), a second top-level bench (benches/) |
| constraints/ | SDC of each level, by mode |
| flow/ | layout stages of each level and the shared scripts |
| tools/ | everything that names a tool: synthesis script, tool commands, hooks, equivalence job |
| checks/ | the project's own checks, simulations, flat timing, drop breakdown, block drop, clock cells, power breakdown and views trial |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | table of runs, their records and the loop-slack table |
