================================
Mutant survivors and their tests
================================

The mutants check of sign-off changes one bit of the RTL at a time and runs
every testbench run on the changed design, and a mutant is caught when one
of the runs fails or hangs. The tile has no testbench of its own, so at the
tile level the changed bcjr_tile stands in all twelve engines of the top's
testbench. Release 1.2 puts the tile's buffers and output register behind
clock gates of their own and moves the tile's beat control a cycle ahead of
its data. Its first runs left four survivors in the tile and six at the top.
A second top-level bench now catches one of them. Six are equivalent to the
design, two of them only within bcjr_top, and three cannot be caught by a
testbench that keeps to the interface document.

1 Release 1.2
=============

1.1 Runs
--------

Each level was run with the design, bench, coverage and mutants checks
only, from the root of the tree, as follows. The m3 runs were made on commit
ac155ad and the m4 runs on commit 4cbfb31, which adds the second bench.

.. code-block:: text

   signoff run signoff/bcjr_tile.toml --only design,bench,coverage,mutants -j 4 --out DIR/tile_function
   signoff run signoff/bcjr_top.toml  --only design,bench,coverage,mutants -j 4 --out DIR/top_function

The runs are given in the following table.

=====  =======  =====  ============================  ==========================================
Run    Commit   Level  Folder                        Verdict
=====  =======  =====  ============================  ==========================================
m3     ac155ad  tile   /var/cache/bcjr/work/         PASS design, bench, coverage and mutants,
                       tile_function                 survivors 25, 96, 97 and 98
m3     ac155ad  top    /var/cache/bcjr/work/         PASS design, bench, coverage and mutants,
                       top_function                  survivors 14, 24, 30, 99, 103 and 110
m4     4cbfb31  tile   /var/cache/bcjr/bench_build/  PASS design, bench, coverage and mutants,
                       tile_function                 survivors 25, 96, 97 and 98
m4     4cbfb31  top    /var/cache/bcjr/bench_build/  PASS design, bench, coverage and mutants,
                       top_function                  survivors 14, 24, 30, 99 and 103
r17    e55ad06  tile   build/signoff/bcjr_tile       PASS in the whole run, survivors 25, 96,
                                                     97 and 98
r17    e55ad06  top    build/signoff/bcjr_top        PASS in the whole run, survivors 14, 24,
                                                     30, 99 and 103, and at the release bars
                                                     110 as well
r19    9caffb6  tile   build/signoff/bcjr_tile       PASS in the whole run, survivors 25, 96,
                                                     97 and 98
r19    9caffb6  top    build/signoff/bcjr_top        PASS in the whole run, survivors 14, 24,
                                                     30, 99 and 103, and at the release bars
                                                     110 as well
r22    13343ba  ECO    build/signoff/bcjr_top_eco    PASS in the whole run, survivors 14, 24,
                top                                  30, 99 and 103, and at the release bars
                                                     (commit 3277c2a) 110 as well
r23    0755f48  tile   build/signoff/bcjr_tile       PASS in the whole run from a clean clone,
                                                     survivors 25, 96, 97 and 98
r23    0755f48  top    build/signoff/bcjr_top        PASS in the whole run, survivors 14, 24,
                                                     30, 99 and 103, and at the release bars
                                                     110 as well
r23    0755f48  ECO    build/signoff/bcjr_top_eco    PASS in the whole run, survivors 14, 24,
                top                                  30, 99 and 103, and at the release bars
                                                     110 as well
=====  =======  =====  ============================  ==========================================

Commit 97fe7fb, after run m4, gated the LLR unit's stages. The whole
sign-off of release 1.2 (run r17) drew the same mutants on that RTL and left
the same survivors, and its release run, which leaves the second bench out,
also left top 110. The whole sign-off of release 1.2 in its own outline
(run r19) left the same survivors again, on the same RTL.

The ECO top of release 1.3 (run r22) is signed off on a copy of the RTL
with the metal revision patch, which changes only the INFO read term of the
APB register block. Its whole run and its release run drew the same
mutants under the same numbers, with the same lines and changes, and left
the same survivors as the top of run r19, release bar 110 among them. None
of them lies in the APB register block, so the outcomes of section 1.3
stand for the ECO top as they are; no new test was written for it.

The verdict lines of run m4 were these.

.. code-block:: text

   signoff 1.6d: bcjr_tile (block, asap7); logs in /var/cache/bcjr/bench_build/tile_function
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        13 of 13 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 153 s
   SIGNOFF PARTIAL bcjr_tile (not signed off): 4 passed; not run: lock, gatesim, size, ...

   signoff 1.6d: bcjr_top (block, asap7); logs in /var/cache/bcjr/bench_build/top_function
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        14 of 14 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 445 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PARTIAL bcjr_top (not signed off): 4 passed; not run: lock, gatesim, size, ...

1.2 Figures
-----------

The caught counts of both runs are given in the following table. Mutants
that a proof showed equivalent were replaced in the draw and are not counted
(top 20 and 108 in both runs).

=====  ============  ===========  ===========  ======
Level  Draw          Run m3       Run m4       Bar
=====  ============  ===========  ===========  ======
tile   all modules   29 of 30     29 of 30     26
tile   control       17 of 20     17 of 20     14
top    all modules   27 of 30     27 of 30     26
top    control       17 of 20     18 of 20     14
=====  ============  ===========  ===========  ======

1.3 Survivors
-------------

Every survivor of run m3 is given in the following table with its outcome.
The numbers are the mutant numbers of each level's own draw.

=====  ======  =======  ====================================================  ============================
Level  Mutant  Draw     Change                                                Outcome
=====  ======  =======  ====================================================  ============================
top    110     control  snap_seg_in loaded in every cycle without a capture   caught by bcjr_reset_read_tb
top    14      all      u_tile[11] gate_enable held high                      equivalent within bcjr_top
tile   98      control  bank 0 beat 0 written on every beat 0 write           equivalent within bcjr_top
tile   25      all      backward_stage_q resets to 2'b10                      equivalent
tile   97      control  forward_stage_q without reset                         equivalent
top    30      all      backward_index_q[0] toggles while the backward        equivalent
                        lane is idle
top    103     control  snapshot loaded whenever the request was low before   equivalent
tile   96      control  '!reset_n_q' inverted in gate_enable                  not caught, 1.3.3
top    24      all      SEG_OUT event on out_beat 2                           not caught, 1.3.3
top    99      control  out_beat resets to 2                                  not caught, 1.3.3
=====  ======  =======  ====================================================  ============================

Tile 25, 96, 97 and 98 and top 14, 24, 99 and 103 are the places of release
1.1's tile 24, 101, 102 and 103 and top 13, 27, 104 and 107 (section 2.3),
under new numbers. The new RTL changes none of the logic that they sit in,
and the arguments below are those of release 1.1, checked again against the
new beat timing.

1.3.1 Caught
~~~~~~~~~~~~

Mutant 110 of the top inverts the load condition of snap_seg_in alone. That
register then follows SEG_IN in every core cycle except the one that
captures the snapshot, while the other four counters keep the snapshot. A
read of SEG_IN returns the count of a cycle just before its answer, which
the main bench accepts, because the interface document leaves the
snapshot's cycle free within the read. Through a core reset the register
follows the cleared counter, so a read that the reset overlaps and that is
answered before the core leaves reset returns 0.

A read that a core reset overlaps returns a complete snapshot taken in one
cycle before or after the reset, or apb_pslverr (Murdochite-BCJR interface,
section 7), and the core leaves reset 5 core_clk cycles after core_rst_n
rises (section 8.1). An answer completed before the fourth core_clk edge after
the rise can therefore only carry a snapshot from before the reset. The new
bench, tests/benches/bcjr_reset_read_tb.sv, is listed in the top's
configuration as an extra bench with the runs +seed=1 and +seed=2. In each of
26 trials it sends 1 to 5 segments, reads SEG_IN once with no reset and
requires the count, and reads it again with core_rst_n low for 64 core_clk
cycles from 4k cycles after the read's setup edge (k = 0 to 25). An answer
before the core leaves reset must give the count, a later answer the count
or 0, and a failed read must return 0. The bench fails when no trial is
answered inside the reset, so that the case cannot go untested.

On the RTL as it stands both runs print the same split.

.. code-block:: text

   answers with data inside the core reset: 10
   answers with data after the core left reset: 0
   answers with apb_pslverr: 10
   BENCH PASS

The other 6 trials were answered before the core entered reset. A copy of
the RTL with mutant 110 written in by hand, built in Verilator with the
bench, failed 7 of the 10 answers inside the reset, for example with these
lines.

.. code-block:: text

   BENCH FAIL: trial 10: SEG_IN reads 0 before the core left reset, but held 1 before it (3217065)
   BENCH FAIL: trial 11: SEG_IN reads 0 before the core left reset, but held 2 before it (3519939)
   BENCH FAIL: 7 errors

In run m4 the draws of both levels were those of run m3, and mutant 110 was
caught by the first run of the new bench (mutants/runs/110.log, +seed=1),
with the same first lines. The main bench alone still catches 17 of the
top's 20 control mutants, which is the figure that binds at a release.

1.3.2 Equivalent
~~~~~~~~~~~~~~~~

Mutant 14 of the top holds the engine clock gate of u_tile[11] open in every
cycle. A closed gate loses an input only when seg_sel rises at the tile, and
the distributor never does that to a closed gate. It registers seg_sel for
the offered engine at the edge that decides the start, and in the cycle
that ends at that edge eng_en is high for the offered engine (configured and
the offer). The tile's enable register is therefore high in the cycle in which
seg_sel is on its pins, and the gate is open at the edge that registers it.
From then the registered seg_sel, the in-flight flags and llr_valid hold the
gate open until the last beat has left. The buffer gates are on core_clk and
take their enables from registers behind the engine gate, which rest at no
write. While the gate is closed the tile is idle, and its gated registers hold
only values that the next start reloads, or a registered abort that nothing
reads without an open segment. A free-running clock therefore changes none
of the outputs. The tile alone is not equivalent, since seg_sel with eng_en
low for a cycle would show it.

Mutant 98 of the tile also writes the beat 0 samples of a segment in bank 1
into bank 0 beat 0. Those are samples 0 to 15 of the segment in bank 0,
which only the forward lane reads, in the 16 cycles after its beat 0. The
backward lane reads samples 63 down to 16, and after its last step its
address rests at 15, which feeds only the backward branch metric registers.
These are read by the backward recursion and the LLR unit only in their own
runs, which reload them first. A beat 0 is always a start, and the next start
into bank 1 comes no earlier than 48 cycles after the start into bank 0,
because an engine is free only 48 cycles after its last beat 0
(Murdochite-BCJR interface, section 2.2). A core reset clears the
distributor's counts together with the tile, whose first segment after it
goes to bank 0. Only a tile driven alone, with two starts less than 16
cycles apart, could show this mutant, and the specification's tile
schedule never sends that.

Mutant 25 of the tile resets backward_stage_q to 2'b10, so backward_keep is
high from the first edge of a reset to the first edge after it. The backward
state register takes add-compare-select steps there on whatever metrics the
branch registers hold, and clears at the next edge that the engine clock
gives. If the gate closes after the reset, the register and backward_keep
stay as they are until the gate opens again, and the same two edges then
step and clear it. It is read only by the LLR unit, whose pairs are written
only while llr_valid_q[2] is high in an LLR run. The first backward step of a
segment comes 35 engine cycles after the gate opens for its beat 0, and
backward_keep is low in the 34 cycles before it, so every run starts from
zero metrics. This holds at the tile's own pins for a reset of any length.

Mutant 97 of the tile takes the reset off forward_stage_q, a two-stage
shift of forward_valid_q, which does reset. After the first reset edge the
shift carries zeros, so forward_keep can be high only in the first two
engine cycles after a reset, where the forward state register steps on the
branch registers' contents. Those two cycles come before any start can make
forward_valid_q high, so forward_keep is low for two cycles before the first
forward step of the next segment and clears the register. The forward-metric
buffer is written only while alpha_valid_q is high, and the LLR unit's
bypassed alpha(31) only counts in an LLR run, both of which reset. The
engine clock runs through a reset, because the gate is held open while
reset_n_q is low, and from the third reset edge on the shift is zero anyway.

Mutant 30 of the top inverts bit 0 of backward_index_q on the hold arm, which
is taken only when the backward lane is neither starting nor running. The
index then toggles between two values in every engine cycle while the lane
is idle. In that time the index drives only the backward sample read, whose
branch metrics the backward recursion clears (backward_keep is low) and the
LLR unit takes into registers that reach the reversal buffer only in an LLR
run. backward_stage_q uses the index only together with backward_valid_q,
which is low. Every backward run begins with backward_start, which loads 63
ahead of the hold arm, and a reset loads 63 as well. The first backward step
reads the sample at index 63 in both designs, and the two designs agree at
every edge of the run after it. The mutant changes only the toggling of the
branch metric registers, which is power.

Mutant 103 of the top loads the counter snapshot in every core cycle that
follows a cycle with the synchronized request low, as well as in the first
cycle of a request, where the design loads it. The APB side answers a read
only while its own request is high and its synchronized acknowledge is high,
and it loads apb_prdata from the snapshot at that edge. The request rises
only when the handshake is idle, stays high from the core's load until that
edge, and falls at it, and the core sees it fall at least two core edges
later. The core therefore makes no load between the design's own load and
the answer, so the last load before any answer is the design's own. In a
core reset request_low_seen is low and neither design loads. After the reset
a request that is already high is answered without a load in both, and with
apb_pslverr.

1.3.3 Not caught
~~~~~~~~~~~~~~~~

Mutant 96 of the tile inverts the reset term of the engine clock gate, as
release 1.1's mutant 101 did (section 2.3.3). Outside reset the gate is then
always open, which changes no output. In reset the gate follows the enable
register, busy and llr_valid. A tile with a segment inside is busy, so it
clears at the first reset edge. An idle tile is not clocked through the
reset, and in every state that can be reached it differs from its reset
state only in registers that the next start reloads, or that each start
clears for its own slot. From all ones, the
mutants check's start, the first slot's in-flight flag stays set until a
segment has run through the first slot, so the gate is open when the
power-up reset comes and then no state that shows the fault is left. Only a
power-up state with busy and llr_valid low and a pipeline flag set leaves it
visible (finding R7 of the design review). The gate-level runs from random
starts cover that state on the design.

Mutants 24 and 99 of the top count SEG_OUT one and two cycles early, as
release 1.1's mutants 27 and 104 did (section 2.3.3). A count made early is
the design's count one or two cycles later, which lies within the span of a
read that the interface document leaves free for the snapshot. A read cut
by a core reset does not show them either. A segment that the reset cuts
short before its fourth beat is counted early only in the last cycle before
the reset edge, and a snapshot taken at that edge is answered with
apb_pslverr, because the reset clears the acknowledge before the APB side
can see it.

1.4 Not run
-----------

The gate-level runs of the bench (sign-off's gatesim check) were not run,
since they need the netlists of a layout run, and no other sign-off check
was run. The bench check of sign-off 1.6d runs the main bench only. The new
bench's runs were made by its coverage and mutants checks (the logs
coverage/line1/seed=1.log and seed=2.log of run m4) and by hand.

2 Release 1.1
=============

The first runs of both levels, on commit 58acab8, left six survivors in the
tile and four at the top. One of them then failed the engines run. Six were
equivalent to the design, three of them only within bcjr_top, and three
could not be caught by a testbench that keeps to the interface document.

2.1 Runs
--------

Each level was run with the bench, coverage and mutants checks only, from
the root of the tree, as follows.

.. code-block:: text

   signoff run signoff/bcjr_tile.toml --only bench,coverage,mutants -j 4 --out /var/cache/mut-so/tile
   signoff run signoff/bcjr_top.toml  --only bench,coverage,mutants -j 4 --out /var/cache/mut-so/top

The runs are given in the following table. The second pair reused the
folders of the first, whose reports and mutant lists were kept in
/var/cache/mut-so/before.

=====  =======  =====  ====================  =================================================
Run    Commit   Level  Folder                Verdict
=====  =======  =====  ====================  =================================================
m1     58acab8  tile   /var/cache/mut-so/    PASS bench, coverage and mutants, survivors 10,
                       tile                  24, 28, 101, 102 and 103
m1     58acab8  top    /var/cache/mut-so/    PASS bench, coverage and mutants, survivors 13,
                       top                   27, 104 and 107
m2     42ed78a  tile   /var/cache/mut-so/    PASS bench, coverage and mutants, survivors 10,
                       tile                  24, 101, 102 and 103
m2     42ed78a  top    /var/cache/mut-so/    PASS bench, coverage and mutants, survivors 13,
                       top                   27, 104 and 107
=====  =======  =====  ====================  =================================================

The verdict lines of run m2 were these.

.. code-block:: text

   signoff 1.6d: bcjr_tile (block, asap7); logs in /var/cache/mut-so/tile
   PASS  bench        13 of 13 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 202 s
   SIGNOFF PARTIAL bcjr_tile (not signed off): 3 passed; not run: lock, design, gatesim, ...

   signoff 1.6d: bcjr_top (block, asap7); logs in /var/cache/mut-so/top
   PASS  bench        14 of 14 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 598 s
   SIGNOFF PARTIAL bcjr_top (not signed off): 3 passed; not run: lock, design, gatesim, ...

2.2 Figures
-----------

The caught counts before and after the new test are given in the following
table. The top's draw over all modules held one more mutant, which a proof
showed equivalent and which was replaced.

=====  ============  ===========  ===========  ======
Level  Draw          Run m1       Run m2       Bar
=====  ============  ===========  ===========  ======
tile   all modules   27 of 30     28 of 30     26
tile   control       17 of 20     17 of 20     14
top    all modules   28 of 30     28 of 30     26
top    control       18 of 20     18 of 20     14
=====  ============  ===========  ===========  ======

2.3 Survivors
-------------

Every survivor of run m1 is given in the following table with its outcome.
The numbers are the mutant numbers of each level's own draw.

=====  ======  =======  ====================================================  =========================
Level  Mutant  Draw     Change                                                Outcome
=====  ======  =======  ====================================================  =========================
tile   28      all      in_flight_q[0] cleared whenever output_bank_q is 0,   caught by the engines run
                        not at the last output beat
tile   10      all      test_enable inverted at the clock gate's SE pin       equivalent within bcjr_top
top    13      all      u_tile[11] gate_enable held high                      equivalent within bcjr_top
tile   103     control  bank 0 beat 0 written on every beat 0 write           equivalent within bcjr_top
tile   24      all      backward_stage_q resets to 2'b10                      equivalent
tile   102     control  forward_stage_q without reset                         equivalent
top    107     control  snapshot loaded whenever the request was low before   equivalent
tile   101     control  '!reset_n_q' inverted in gate_enable                  not caught, 2.3.3
top    27      all      SEG_OUT event on out_beat 2                           not caught, 2.3.3
top    104     control  out_beat resets to 2                                  not caught, 2.3.3
=====  ======  =======  ====================================================  =========================

2.3.1 Caught
~~~~~~~~~~~~

Mutant 28 of the tile sits in the first slot's in-flight flag, so that flag
clears in any cycle in which the output bank is 0. The busy line of the
engine then falls while a segment of that slot is still being decoded, and
once the engine is disabled its clock gate closes on the segment. It stops,
and leaves only after the engine is enabled again. The engines run already
disabled engines 3 and 8 in mid-traffic, but at that moment neither held a
segment that the changed flag left unguarded, so the run passed.

The engines run now ends with four more cases after a core reset, which
restarts the round robin at engine 0 and puts every tile back in its first
slot. In case h (1 to 4) the testbench sends 12(h - 1) + 1 segments at full
rate, so the next engine takes h segments 48 cycles apart and the last
segment of the batch. It then disables that engine by a commit that reaches
it 53 to 65 cycles after its last beat 0, as measured at +seed=1 on a
changed copy of the RTL. Its earlier segments have left by then, and the
last one has 20 to 30 cycles still to go inside the tile. Every segment must
leave in full (Murdochite-BCJR interface, section 4) with the latency of 92
cycles (section 3). The last segments of the four cases fall into both slots
of their tiles, so the same cases also fail with the second slot's flag
changed in the same way.

The mutant's own run of the engines run (mutants/runs/28.log of run m2)
failed with these lines, among 13.

.. code-block:: text

   BENCH FAIL: segment tag 0 started at cycle 7416 was not delivered (sections 2.2, 3) (engines, 5294902)
   BENCH FAIL: beat with tag 0 delivered while no segment is due (sections 2, 3) (engines, 5460577)
   BENCH FAIL: segment tag 75 started at cycle 9177 was not delivered (sections 2.2, 3) (engines, 6536407)
   BENCH FAIL: SEG_OUT reads 76, the bench counted 74 to 74 during the read (section 7) (engines, 6937708)
   BENCH FAIL: 12 errors in engines

The unchanged design passes the engines run at +seed=1 to 10, from all ones
and from three random starts of Verilator, and once in the four-state
simulator. In that simulator a copy of the RTL with mutant 28 written in by
hand fails the engines run with the same first line as above.

2.3.2 Equivalent
~~~~~~~~~~~~~~~~

Mutant 10 of the tile keeps the engine clock gate open in every cycle, and
mutant 13 of the top does the same in u_tile[11]. A closed gate loses an
input only when seg_sel rises at the tile, and the distributor never does
that to a closed gate. It drives eng_en high for the offered engine in the
cycle in which it decides the start (eng_en is configured and the enable or
the offer), so the tile's enable register is high in the cycle before beat 0
is registered. From then the registered seg_sel and the in-flight flags hold
the gate open until the last beat has left. While the gate is closed the
tile is idle, and its gated registers hold only values that the next start
reloads (indices, banks, the alpha read address, the input register) or
values that nothing reads without an open segment (beat_abort with open_q
low). A free-running clock changes none of the outputs, which are zero
while llr_valid is low. The tile alone is not equivalent, since seg_sel with
eng_en low for a cycle would show it, and sign-off's proof works on the tile
alone.

Mutant 103 of the tile also writes the beat 0 samples of a segment in bank 1
into bank 0. Those are samples 0 to 15 of the segment in bank 0, which only
the forward lane reads, in the 16 cycles after its beat 0. The next beat 0
write to bank 1 is the engine's next segment. The distributor sends it no
earlier than 48 cycles later, because an engine is free only 48 cycles
after its last beat 0 (Murdochite-BCJR interface, section 2.2). Beat 0 is
written only with a start, and a core reset clears the distributor's counts
together with the tile, whose first segment after it goes to bank 0.
Only a tile driven alone, with two starts less than 16 cycles apart, could
show this mutant.

Mutant 24 of the tile resets backward_stage_q to 2'b10, so backward_keep is
high from the second edge of a reset to the first edge after it. The backward
state register takes an add-compare-select step there and clears at the next
edge. It is read only by the LLR unit, whose pairs are written only in a
backward run, and a backward run starts 31 cycles after a segment's first
beat. This holds at the tile's own ports for a reset of any length.

Mutant 102 of the tile takes the reset off forward_stage_q, a two-stage
shift of forward_valid_q, which does reset. The engine clock runs through a
reset, because the gate is held open while reset_n_q is low, and three edges
of reset shift zeros through both stages from any start. The core reset is
at least 4 core_clk cycles long at the tile (Murdochite-BCJR interface,
section 8.1).

Mutant 107 of the top loads the counter snapshot in every core cycle that
follows a cycle with the synchronized request low, as well as in the first
cycle of a request, where the design loads it. The APB side takes the
snapshot into apb_prdata only at the apb_clk edge at which it sees the
synchronized acknowledge, and the request stays high from the core's load
until that edge. The last load before any read completes is therefore the
design's own. After a core reset request_low_seen is low, so a request that
is already high is answered without a load in both, and with apb_pslverr.

2.3.3 Not caught
~~~~~~~~~~~~~~~~

Mutant 101 of the tile inverts the reset term of the engine clock gate.
Outside reset the gate is then always open, which changes no output (mutant
10). In reset the gate follows the enable register, busy and llr_valid, and
every tile's enable falls with configured in each core reset, so an idle
tile is not clocked through it. In every state reached after a reset, an
idle tile differs from its reset state only in registers that the next start
reloads, and a tile with a segment inside is busy and clears at the first
reset edge. Only a power-up state with busy and llr_valid low and a
pipeline flag set leaves the fault visible. This is finding R7 of the design
review, which the gate-level runs from random starts cover on the design.
The mutants check starts every run from all ones, and from all ones every
tile still has its enable register and its first slot's in-flight flag high
when the power-up reset reaches it, so no run that the check makes can catch
this mutant.

A trial ran the workload run on a changed copy of the RTL from Verilator's
random starts (+verilator+rand+reset+2) at +verilator+seed+1 to 20. Seed 4
failed with a beat of tag 78 delivered while no segment was due, and the
other 19 passed. The four-state check of the top RTL (make
four-state-top-rtl) passed on the same copy, since an unknown condition
takes the else branch of an if statement in the RTL. No run was added,
because a random start that catches the mutant depends on its seed.

Mutants 27 and 104 of the top count SEG_OUT one and two cycles early. Mutant
27 counts a segment with its third beat on llr_data, and mutant 104 starts
the beat count at 2 after every core reset, so that each segment is counted
with its second beat. Segments always leave as four beats and a core reset
clears the beat count and the counters in the same cycle, so SEG_OUT differs
from the design's only in those one or two cycles of each segment. A counter
read returns a snapshot taken in one core_clk cycle that the interface
document leaves free within the read (Murdochite-BCJR interface, section 7).
The testbench therefore accepts any count that it held from 16 cycles before
the read's setup edge to its completion, and an early count is the design's
count one or two cycles later, which lies in that span. Neither mutant is
equivalent, since a snapshot in exactly that cycle reads one segment more. A
test would need the snapshot cycle fixed against the LLR port, which the
two-flop synchronizers of the handshake do not allow to the cycle.

2.4 Not run
-----------

The gate-level runs of the bench (sign-off's gatesim check) were not run
with the changed engines run, since they need the netlists of a layout run.
The other sign-off checks were not run.
