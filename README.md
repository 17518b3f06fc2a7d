# Murdochite-BCJR

Murdochite-BCJR is a sliding-window max-log BCJR detector for precoded PAM4 over
a 1+D channel, one of the ten detector slices of a 200G single-lane optical
module. It takes 16 six-bit samples per cycle of a 1.418 GHz core clock and
returns two bit LLRs for each of 8 symbols per cycle. The block is twelve
identical engine tiles (`bcjr_tile`) under a control top (`bcjr_top`) in ASAP7,
hardened at both levels, about 188,000 placed cells.

![Routed top: two rows of six tiles, the street between them, the control
corner at the south-west and the keep-out at the north-east](doc/images/bcjr_top.png)

The pictures are the routed top and tile of run r09 (doc/images/bcjr_top.png
and doc/images/bcjr_tile.png), drawn by `make picture`.

## Targets and results

Every figure below comes from run r09, one `make signoff` from a clean checkout
of commit `811bbd3` (RTL frozen at `75ee0ef`), unless the row names another
run (Murdochite-BCJR run records, in runs/). Sign-off means the machine's
`signoff` command.

| Target | Requirement | Measured | From |
|---|---|---|---|
| Setup, tile | met at SS, 0.63 V, 100 C, 5% OCV, 705 ps | +25.5 ps | tile sign-off |
| Hold, tile | met at FF | +10.0 ps | tile sign-off |
| Setup, top | met at SS | +65.7 ps | top sign-off |
| Hold, top | met at FF | +8.8 ps | top sign-off |
| Setup and hold, flat | met in every mode | func SS +25.5 / +24.7 ps, FF hold +8.8 ps, LLR return +80.3 ps | flat timing on sign-off parasitics |
| Recursion loops | one step per cycle, no exception | all 24 loops at least +34.1 ps | runs/loop_slack.rst |
| Clock skew between levels | at most 30 ps | 10.0 ps at SS, 7.5 ps at FF | level skew |
| Throughput | 8 symbols per cycle | 8.000 (11 engines 7.333, 8 engines 5.333) | bench runs workload, engines |
| Segment latency | at most 97 cycles | 92 | every bench run |
| SLVT share | at most 28% of cells | tile 12.17%, top 24.88% | vt_mix |
| Flat utilization | 68% at RTL freeze, about 2:1 | 68.4% at freeze, 73.29% routed, 289.008 x 144.84 um | flat_utilization |
| Power | (workload) | 136.5 mW, each tile 10.73 mW | sign-off power |
| Static IR drop | 3% per rail (tile 0.5%, top 2.5%) | tile 0.65% / 0.70%, top 3.41% / 2.96%, block 4.06% / 3.66% (VDD / VSS): **not met** | sign-off ir |
| Sign-off | SIGNOFF PASS at both levels | tile OPEN (25 pass, ir open), top OPEN (27 pass, ir and levels open) | whole runs |
| Release | signoff run --release | tile FAIL (26 pass, ir), top FAIL (28 pass, ir and levels) | release runs |

## Status

The block is **not signed off**. Both levels pass every sign-off check but the
static IR drop: the tile's run is SIGNOFF OPEN on ir, and the top's run fails
ir and is open on levels, since the tile is open. signoff/pending lists the
three rows with their figures and causes. The block drops 4.06% on VDD and 3.66% on VSS against the
requirements' 3%, with the tile at 0.65% and 0.70% against its 0.5% share and the top
at 3.41% and 2.96% against 2.5%. Three grid designs were tried at each level (runs
r06 to r08): the tile's drop is set by the rows of input registers and clock
leaves along its south edge, the top's by the clock buffers where the control
corner meets the street.

Everything else is closed: the specification and review table, the reference
model and golden segments, the RTL of both levels (frozen), the testbench with
all ten runs passing (golden at seeds 1 to 10), both levels routed to GDS with
no router violation, the hand-off views and their trial, flat timing, the
loop-slack table from sign-off parasitics, and the project's own checks.
Release 1.0 is tagged `v1.0`, with its notes in doc/release_notes.rst.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's check, sign-off's lock, design, bench, coverage
and mutants checks at both levels, the layout flow at full size through GDS
with a gate on the last stage, sign-off's early checks on each placed layout,
the project's own checks and simulations, and the equivalence of the last
netlists with the RTL (12 minutes 23 seconds in a clean clone of commit
`811bbd3`). `make signoff` rebuilds every level to GDS and runs the whole
sign-off at both levels, the own checks, flat timing and the block's static
drop at every tile cell (checks/README.rst). `make views` builds
the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under build/, and
`make views-trial` reads them as a user would.

The build needs these tools on the path: the `signoff` command (the project's
sign-off), the synthesis, place-and-route, simulation and equivalence tools
listed in tools/, OpenROAD with sta, KLayout, Verilator, ImageMagick, Python 3
(with numpy and scipy for the block drop check) and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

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
| checks/ | the project's own checks, simulations, flat timing, drop breakdown and views trial |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | table of runs, their records and the loop-slack table |
