================================
Mutant survivors and their tests
================================

The mutants check of sign-off changes one bit of the RTL at a time and runs
every testbench run on the changed design, and a mutant is caught when one
of the runs fails or hangs. The tile has no testbench of its own, so at the
tile level the changed bcjr_tile stands in all twelve engines of the top's
testbench. The first runs of both levels, on commit 58acab8, left six
survivors in the tile and four at the top. One of them now fails the engines
run. Six are equivalent to the design, three of them only within bcjr_top,
and three cannot be caught by a testbench that keeps to the interface
document.

1 Runs
======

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

2 Figures
=========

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

3 Survivors
===========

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
tile   101     control  '!reset_n_q' inverted in gate_enable                  not caught, section 3.3
top    27      all      SEG_OUT event on out_beat 2                           not caught, section 3.3
top    104     control  out_beat resets to 2                                  not caught, section 3.3
=====  ======  =======  ====================================================  =========================

3.1 Caught
----------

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

3.2 Equivalent
--------------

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

3.3 Not caught
--------------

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

4 Not run
=========

The gate-level runs of the bench (sign-off's gatesim check) were not run
with the changed engines run, since they need the netlists of a layout run.
The other sign-off checks were not run.
