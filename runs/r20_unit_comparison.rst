===============================================
r20 Release 1.1 and release 1.2 side by side
===============================================

1 Run
=====

The testbench tests/benches/bcjr_compare_tb.sv drives two copies of bcjr_top
with the same stimulus and compares every output port at every falling edge
of core_clk and of apb_clk. The first difference, or an unknown bit on either
copy, ends the run with the cycle, the port and both values. In the release
mode the reference is release 1.1, taken from commit 154a199 (its RTL last
changed in 75ee0ef), and the copy under test is release 1.2 (rtl/, frozen at
97fe7fb). In the ECO mode the reference is release 1.2 and the copy under
test is release 1.2 with the metal revision patch of eco/ applied. Each copy's
modules are renamed with a prefix so that all three elaborate together. The
ports of bcjr_top and bcjr_tile have the same names and widths in both
releases. The tile pins' timing differs (Murdochite-BCJR interface, section
11), so each top keeps its own tile.

The stimulus of a seed contains segments at full rate with gaps, stray
beats, starts with smp_valid low, missing beats and early starts, commits of
random levels, shift and enables at any point of a segment, commits while one
is pending, reads of every register (INFO included), accesses to unmapped
addresses and writes to read-only ones. Core, APB and joint resets come at
random times off the clock edges, at least 4 cycles of their own clock long,
and a quarter of the commits are followed by a core reset within 64 core
cycles. Each seed draws its own reset, break, commit and gap rates. In the
cycle that completes an INFO read, the ECO mode requires INFO[15:12] to read
0 in the reference and 1 in the copy under test, accepts that one difference
and no other, and fails when no INFO read completed.

In release 1.2 every tile buffer is clocked through a gate of its own beside
the engine gate. The bench samples the 76 buffer gates and the engine gate of
each release 1.2 tile a quarter period after every core_clk rising edge and
fails when a buffer gate is open while the engine gate is closed.

The runs were made on the working tree whose rtl/ equals commit ca52fec, with
the following commands. Each simulation ran on one simulator thread, three
at a time, inside six cores.

.. code-block:: sh

   make compare
   make compare-eco COMPARE_ECO_SEEDS=16
   make compare-faults
   make compare-eco COMPARE_ECO_SEEDS=1 COMPARE_CYCLES=300

2 Results
=========

The comparison runs are given in the following table. A random start sets
every flop of the compared copies from the seed in the two-state simulator.
An unknown start runs in the four-state simulator with every flop unknown.

=======  ==========  ==========  ========  ===============  ======  ==========  =======
Mode     Start       Seeds       Runs      Cycles each      Passed  Reads       INFO
=======  ==========  ==========  ========  ===============  ======  ==========  =======
release  random      1 to 84     84        150,000          84      120,880     8,753
release  unknown     1001-1004   4         150,000          4       5,908       479
eco      random      1 to 16     16        150,000          16      23,833      1,770
=======  ==========  ==========  ========  ===============  ======  ==========  =======

The 88 release runs took 67 s of wall time in all. Summed over them, the
stimulus made 2,930,517 segment starts, 383,204 broken segments, 5,639,678
LLR beats, 6,895 core, 1,257 APB and 803 joint resets, and 18,955 commits, of
which 13,320 changed the enables. Every run printed counts of the cases that
the release 1.2 units were changed for, with the sums in the following table.

=================================================  ===========  ==================
Case (release 1.2 copy)                            Sum          Runs without one
=================================================  ===========  ==================
tile cycles disabled with a segment in flight      2,578,671    0
core reset during a buffer write                   51,304       0
core reset with a commit pending                   85,539       0
core reset entered while a commit was loading      31           65
segment header beside a commit load                9,386        0
abort beside another engine's header               63,494       0
segments 48 cycles apart on one engine             469,395      0
=================================================  ===========  ==================

3 Planted faults
================

``make compare-faults`` plants each fault in a scratch copy of rtl/ under
build/compare/faults and runs seeds 1 to 4 with random starts for 150,000
cycles. Every run of every fault failed, as the following table gives, and
``compare-eco`` with 300 cycles, in which no INFO read completes, failed with
"no INFO read completed".

============================================  =====  ===================================================
Fault                                         Mode   First failure (seeds 1 to 4)
============================================  =====  ===================================================
levels loaded two cycles after the enables    rel.   llr_data differs, core cycles 11342, 23977, 19955,
                                                     933
output gate without its reset term            rel.   llr_data differs, core cycles 214, 172, 186, 200
engine gate without the output valid term     rel.   output gate open with the engine gate closed,
                                                     tiles 5, 5, 7, 4
ECO copy without the patch                    eco    INFO[15:12] equal in both copies
patch moved to INFO[19:16]                    eco    apb_prdata differs, 0x0000000C against 0x0001000C
============================================  =====  ===================================================

.. code-block:: text

   caught  output_gate seed 1: FATAL: ... difference in core cycle 214 at 152.084 ns, port llr_data:
           reference 00000000000000000000, under test ffffffffffffdfffffff
   caught  engine_gate seed 1: FATAL: ... tile 5 in core cycle 410: buffer gates 0000000000000000004
           open with the engine gate closed

The output gate fault shows only from a random start, because the output
register is then loaded with a random complement that the missing reset
term never clears.

4 Not checked
=============

A core reset that enters the core domain while a commit is loading was
reached 31 times, in 23 of the 88 runs. The comparison runs on the RTL with a
behavioural clock gate model, so gating checks, input slack and hold at the
new bank inputs are left to the layouts' timing. Scan shift is not exercised
(scan_en is held low), and scan_out is compared only as the RTL ties it.
The bench was also built and run in the second simulator that sign-off uses,
for seed 11 in both modes over 150,000 cycles, and passed there, but the
table's runs are all from the team's simulator. The random start is the
simulator's two-state mode, which its version marks as a trial.
