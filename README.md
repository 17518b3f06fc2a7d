# Murdochite-BCJR

Murdochite-BCJR is a sliding-window max-log BCJR detector for precoded PAM4 over
a 1+D channel, one of the ten detector slices of a 200G single-lane optical
module. It takes 16 six-bit samples per cycle of a 1.418 GHz core clock and
returns two bit LLRs for each of 8 symbols per cycle. The block is twelve
identical engine tiles (`bcjr_tile`) under a control top (`bcjr_top`) in ASAP7,
hardened at both levels, 115,604 cells in all by sign-off's count (run r19).
Release 1.3 is release 1.2 with one metal-only ECO: three spares of the
control corner give INFO a metal revision field (INFO[15:12] reads 1), on M1
to M3 alone (run r22).

![Routed top: two rows of six tiles, the street between them, the control
corner at the south-west and the keep-out at the north-east](doc/images/bcjr_top.png)

The pictures are the routed top and tile of run r19 (doc/images/bcjr_top.png
and doc/images/bcjr_tile.png), drawn by `make picture`, and the ECO's region
of the control corner (doc/images/eco_region.png), drawn by
`make eco-picture` from the ECO build, with the three rewired spares and the
eight changed nets named.

## Targets and results

Every figure below comes from run r19, one `make signoff` from a clean
checkout of commit `9caffb6` (release 1.2, RTL frozen at `97fe7fb`), with
its sign-off record committed as `8dd1d92`, unless the row names another
source (Murdochite-BCJR run records, in runs/). Run r23, one `make signoff`
from a clean checkout of commit `0755f48` (release 1.3), rebuilt the same
layouts byte for byte and gave every figure of the table again, with the
record unchanged, and run r24 did the same from a clean checkout of
commit `f242f05`. Release 1.1's figure follows in brackets where release
1.2 changed it. Sign-off means the machine's `signoff` command.

| Target | Requirement | Measured | From |
|---|---|---|---|
| Power | at most 94 mW at the workload (release 1.2's target) | 65.85 mW (134.67), each tile 4.98 mW (10.73), the top's own cells 6.06 mW (5.86); 66.09 mW in release 1.1's outline (run r17) | sign-off power, power breakdown |
| Setup, tile | met at SS, 0.63 V, 100 C, 5% OCV, 705 ps | +29.8 ps (+25.5) | tile sign-off |
| Hold, tile | met at FF | +8.0 ps (+10.0) | tile sign-off |
| Setup, top | met at SS | +70.7 ps (+85.9) | top sign-off |
| Hold, top | met at FF | +9.3 ps | top sign-off |
| Setup and hold, flat | met in every mode | func SS +32.3 / +26.7 ps, FF hold +8.0 ps, LLR return +71.0 ps; shift SS +195.6 / +26.7 ps, FF hold +9.3 ps | flat timing on sign-off parasitics |
| Clock gating | met at SS and FF in every mode | 924 gate enables, func setup SS +173.5 ps, hold FF +84.2 ps; shift hold FF +102.2 ps | flat timing on sign-off parasitics |
| Recursion loops | one step per cycle, no exception | all 24 loops at least +36.5 ps (+34.1) | runs/loop_slack.rst |
| Clock skew between levels | at most 30 ps | mean +3.2 ps at SS and +6.3 ps at FF, worst tile +5.9 / +9.6 ps | level skew |
| Throughput | 8 symbols per cycle | 8.000 (11 engines 7.333, 8 engines 5.333) | bench runs workload, engines |
| Segment latency | at most 97 cycles | 92 | every bench run |
| SLVT share | at most 28% of cells | tile 17.94%, top 17.76% | vt_mix |
| Flat utilization | 68% at RTL freeze, about 2:1 | 69.58% (73.30% routed in 1.1), 270.864 x 136.2 um (289.008 x 144.84) | flat_utilization |
| Static IR drop, tile | 1.0% per rail (share of 3%) | 0.53% VDD, 0.47% VSS | tile sign-off |
| Static IR drop, top | 2.0% per rail (share of 3%) | 0.96% VDD, 1.44% VSS | top sign-off |
| Static IR drop, block | 3% per rail at every cell | 1.10% VDD, 1.12% VSS at the worst tile cell (0.92% / 0.89% solved as one network) | make block-drop |
| Timing views | no port more optimistic than the layout | every port at least 0.43 ps less slack than the layout at SS and FF | make views-trial |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (26 passed), top PASS (29 passed); the same in runs r23 and r24 | whole runs |
| Release | signoff run --release | tile PASS (27 passed), top PASS (30 passed), record checks passing; the same in runs r23 and r24 | release runs |
| Release 1.3 ECO | SIGNOFF PASS, nothing changed but the ECO's | ECO top PASS (30 passed) in the whole run, PASS (31 passed) at --release, frozen 21 of 21 items, goals 8 of 8 (0 cells added, removed, moved or resized, 8 nets rerouted), masks M1, V1, M2, V2, M3 | ECO top sign-off, runs r22, r23 and r24 |
| Release 1.3 boundary | nothing at the boundary moves but INFO | abstract byte for byte release 1.2's, every pin, direction and bus type equal, 9 pins' capacitance within 0.0025 fF; port budgets as release 1.2's but APB and scan ports (APB hold at least 39.9 ps SS, 12.6 ps FF) | make views-trial-eco and port budgets, run r23 |

## Status

Release 1.3 **is signed off**. It is release 1.2 with the metal revision
ECO: INFO[15:12] reads 1, built from three spares of the control corner on
M1 to M3 alone. One `make signoff` from a clean checkout of commit
`0755f48` (run r23, 70 minutes 25 seconds, exit 0) rebuilt release 1.2's
levels and the ECO top and ended SIGNOFF PASS in the whole sign-off of the
tile (26 passed), the 1.2 top (29 passed) and the ECO top (30 passed, with
frozen 21 of 21 and goals 8 of 8 among them), with --record changing no
figure. `signoff run --release` then passed on the same build at all three
(tile 27, top 30, ECO top 31 passed), record checks passing, and
signoff/pending is empty. The project's own checks of both levels and of
the ECO top passed: flat timing, gating, the loop table, level skew, flat
utilization, block drop, port budgets, the views trial of all three, and
the ECO top's boundary against release 1.2's views.

Run r24 repeated all of it from a clean checkout of commit `f242f05`, whose
make eco-checks also runs the scan shift and four-state simulations of the
ECO netlist (69 minutes 30 seconds, exit 0): the same verdicts and passed
counts in the whole run and at --release, every figure and routed DEF
equal to run r23's, the record unchanged, and no own check failing.

The hand-off of release 1.3 is the ECO top's build: build/eco/views
(GDS, LEF, Liberty, netlist, SPEF, SDC, written by `make eco` from the ECO's
database) with the tile's views of release 1.2 in build/tile/views. Its
figures are the ECO top's sign-off of runs r22, r23 and r24: setup +70.7 ps at
SS, hold +9.3 ps at FF, drop 0.96% / 1.44%, 65.85 mW, die area 36,892 um2,
all as in release 1.2; the rest of the table is release 1.2's and holds for
it unchanged. The notes are in doc/release_notes.rst, section 1. The
repository carries no release tag.

Open for release 1.3, and listed in its notes: the mutant survivors of
release 1.2's top stand in the ECO top under the same numbers, and the
open items of release 1.2 below stand, but for a disabled engine's power,
which is now measured (run r21: 5.99 mW enabled, 1.00 mW disabled, at TT).

The rest of this section is release 1.2's.


Release 1.2 **is signed off at both levels**. Both levels end SIGNOFF PASS
in the whole sign-off of commit `9caffb6` and in `signoff run --release`,
signoff/pending is empty, and the project's own checks pass, the block
drop check among them. The power target is met with 28 mW to spare, in
release 1.1's outline (run r17) and in release 1.2's own. Release 1.2 takes
a smaller outline than release 1.1, derived again at its RTL freeze for
the requirements' 68% flat utilization, so its pins, bumps and keep-out
moved with it (doc/integration.rst, section 9). The notes are in
doc/release_notes.rst; the repository carries no release tag. Release 1.1
stays buildable from commit `154a199`.

Also open, and listed in the release notes: three mutant survivors that no
bench run can catch, the drop is static only, a disabled engine's power was
not measured, and the smaller tile's clock tree is one level deeper, so the
tiles lie up to 9.6 ps after the top's registers at FF.

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's check, sign-off's lock, design, bench, coverage
and mutants checks at both levels, the layout flow at full size through GDS
with a gate on the last stage, sign-off's early checks on each placed layout,
the project's own checks and simulations, and the equivalence of the last
netlists with the RTL (11 minutes 13 seconds in a clean clone of commit
`215148b`, with an empty HOME, exit 0; the same test took from 11 minutes
24 seconds to 14 minutes 30 seconds on earlier commits, with the machine's
speed of the day). It also runs the ECO on the routed top, the
ECO configuration's lock, design and bench checks and early checks, and the
ECO netlist's equivalence with the patched RTL. In a clone with no locked
limits beside it, as in CI, sign-off gives the lock check as not applicable
at all three configurations, so that check is not made there; the sign-off
runs of the records were made with the locked limits in place and passed it.
`make signoff` rebuilds
every level to GDS, then the ECO top, and runs the whole sign-off of the
tile, the 1.2 top and the ECO top, the own checks, flat timing, the
block's static drop at every tile cell and the views trial of both levels
(checks/README.rst), and the same own checks, port budgets, views trial
and simulations on the ECO top (`make eco-checks`); it took 70 minutes 25
seconds in run r23 and 69 minutes 30 seconds in run r24 (release 1.2 alone took 42 minutes). `make eco` builds the ECO top, its views and its
equivalence, and `make compare` and `make compare-eco` run the unit
comparison bench against release 1.1 and against the ECO copy. `make power-breakdown` splits each level's sign-off power by unit
and cell group. `make views` builds
the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under build/, and
`make views-trial` reads them as a user would, and `make port-budgets`
times the top's ports against their budgets.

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
| tests/ | golden segments and their generator, power tables for the breakdown's failure cases (cases/), a second top-level bench and the unit comparison bench (benches/) |
| eco/ | the metal revision ECO's RTL and testbench patches, which make applies to a copy |
| constraints/ | SDC of each level, by mode |
| flow/ | layout stages of each level, the shared scripts and the ECO's script (flow/eco) |
| tools/ | everything that names a tool: synthesis script, tool commands, hooks, equivalence job |
| checks/ | the project's own checks, simulations, flat timing, drop breakdown, block drop, clock cells, power breakdown and views trial |
| signoff/ | sign-off configurations, locked limits and open items |
| runs/ | table of runs, their records and the loop-slack table |
