======================================
Murdochite-BCJR specification
======================================

1 Design
========

Murdochite-BCJR is one of the ten detector slices in the line-side DSP of a
200G single-lane optical module. The lane runs at 113.4375 GBd, which is 80
symbols in each cycle of the 1.418 GHz core clock (705 ps). Each slice decodes
every tenth 32-symbol segment, so it takes 16 samples and returns 8 symbol
decisions per cycle. The detector is a sliding-window max-log BCJR for
precoded PAM4 over a 1+D channel, and it delivers two bit LLRs per symbol to the
inner Hamming decoder.

The block is twelve identical engine tiles (bcjr_tile) under a control top
(bcjr_top), about 134,000 placed cells in ASAP7 with no macros. The
requirements estimated 330,000 cells, and the trial synthesis corrected this
(section 8). Release 1.2's clock gates took out a third of the tile's cells
(section 11). A tile decodes one segment every 48 cycles, two thirds of a symbol
per cycle, so twelve tiles carry exactly the 8 symbols per cycle of the input
(22.7 Gb/s of LLR pairs). The number of tiles is the top's parameter NUM_TILES,
accepted from 8 to 12 and set to 12. With fewer tiles the input rate cannot be
carried, and segments that find no free engine are dropped.

What is seen at the ports and registers is given in the Murdochite-BCJR
interface document. This document gives the algorithm, the units, the schedule,
the floorplan and clocking, and the sizes and margins derived from them.

2 Algorithm and number formats
==============================

2.1 Trellis
-----------

The trellis state is the previously transmitted level, 0 to 3. The branch from
state i to state j has the level index l = i + j (0 to 6) and carries the data
symbol d = (i + j) mod 4, because the 1/(1+D) mod 4 precoder makes the channel
memoryless in d. The bits of d are its Gray code, 00, 01, 11 and 10 for d = 0 to
3, the left bit first. Seven programmable reference levels, one for each level
index, give the expected sample of each branch and absorb the optical
nonlinearity.

A segment is 64 samples: 16 acquisition samples, the 32 decoded symbols, and 16
acquisition samples. Symbol k (k = -16 to 47) is sample k + 16, and symbols 0
to 31 are decoded. The forward metrics are zero in every state before symbol
-16, and the backward metrics are zero after symbol 47.

2.2 Formats
-----------

The following table gives the number formats. Results are bit-exact against
the reference model.

========================  ==============================================================
Quantity                  Format
========================  ==============================================================
sample, reference level   6-bit two's complement
branch metric BM[l]       (sample - level l) squared, shifted right by 0 to 3, saturated
                          to 7 bits unsigned
state metric              9-bit modulo, never renormalized
path sum, LLR difference  10-bit modulo
LLR                       difference shifted right arithmetically by 2 (floor),
                          saturated to 5 bits signed (-16 to 15)
========================  ==============================================================

2.3 Recursions
--------------

Both recursions have one form, so a single add-compare-select module serves
them:

* forward, alpha(k+1)[j] = min over i of alpha(k)[i] + BM(k)[i+j]
* backward, beta(k)[i] = min over j of beta(k+1)[j] + BM(k)[i+j]

Sums are taken modulo 512, and a < b is decided by bit 8 of the 9-bit
difference a - b. Every state reaches every state in one step, so the four
metrics of one step lie within 127 of each other and the four candidates of a
compare within 254. The modulo compare is then exact.

2.4 Path sums and LLRs
----------------------

The metrics of each recursion are known only modulo 512, so before they are
added they are brought to a common base, as their 9-bit differences from state
0, sign-extended to 10 bits:

* na[i] = sext(alpha(k)[i] - alpha(k)[0]), nb[j] = sext(beta(k+1)[j] - beta(k+1)[0])
* ps[i][j] = na[i] + BM(k)[i+j] + nb[j], modulo 1024

The sixteen path sums of a symbol lie within 381 of each other, so the 10-bit
compare is exact and the common offset cancels in the LLR. Adding the raw
metrics zero-extended would be wrong whenever the four metrics of a step
straddle a wrap. The LLR of a bit is the smallest path sum with that bit at 1
less the smallest with it at 0, so a positive LLR favours 0. The difference is
shifted right by 2 and saturated to 5 bits. Each LLR pair holds the left bit's
LLR in bits 9:5 and the right bit's in bits 4:0.

3 Levels and units
==================

The block has two hardened levels. The tile is hardened once and placed twelve
times. The units of each level are given in the following table.

=======  =========  ======================  =================================================
Level    Module     Configuration           Units
=======  =========  ======================  =================================================
tile     bcjr_tile  bcjr_tile sign-off      beat control register, sample double buffer,
                                            branch metric unit (forward and backward lanes),
                                            forward ACS, backward ACS, forward-metric buffer,
                                            LLR unit, LLR reversal buffer, tile control,
                                            engine clock gate, buffer clock gates
top      bcjr_top   bcjr_top sign-off       input staging, segment distributor, collector,
                                            APB register block, status counters, commit and
                                            snapshot crossings, reset synchronizers, core
                                            reset tree, tiles u_tile[0] to u_tile[11]
=======  =========  ======================  =================================================

The three tile buffers are flip-flops, each under 2,000 bits. Each buffer
writes at most one entry in a cycle, so every entry, or group of bits written
together, has a clock gate of its own (the bcjr_clock_gate wrapper) and no
hold multiplexer. A gate opens only in the cycle that writes its entry, and
scan_en opens every gate, as it opens the engine gate. The buffers and their
gates are given in the following table.

=====================  ===================================================  =====  =====================
Buffer                 Contents                                             Bits   Clock gates
=====================  ===================================================  =====  =====================
sample double buffer   two banks of 64 samples x 6 bits, each with its      872    8 (one for each beat
                       segment's tag (8), levels (42) and shift (2)                of a bank), 2 headers
forward-metric buffer  alpha(0) to alpha(30), 4 states x 9 bits             1,116  31 (one an entry)
LLR reversal buffer    32 LLR pairs x 10 bits                               320    32 (one a pair)
tile output register   LLR beat (80), valid and tag (8)                     89     1
=====================  ===================================================  =====  =====================

The gates hang on core_clk beside the engine gate. Their enables are decoded
from registers behind the engine gate (the beat control register, the
tile control's slots and counters, and a write address register of the
forward-metric buffer), which rest at no write whenever the engine gate is
closed, so a buffer gate never opens while its engine is stopped. The output
register's gate opens to load a beat, in the cycle after a beat to clear the
port to zero, and in reset.

4 Tile schedule and latency
===========================

4.1 Schedule
------------

The forward recursion runs from symbol -16 to 30, 47 steps, and writes alpha(0)
to alpha(30) into the forward-metric buffer. The backward recursion starts 31
cycles after the forward, because at symbol 31 it needs alpha(31), the
forward's 47th result. It runs from symbol 47 down to 0, 48 steps, and from
symbol 31 down it gives the LLR unit beta(k+1) and the branch metrics of symbol
k. The LLR unit takes alpha(31) straight from the forward state register in the
cycle after it is computed, and every other alpha from the buffer, which is
written from that register and so stays off the ACS loop. alpha(31) is never
read from the buffer, because a written copy would be readable only one cycle
after it is needed, so the buffer has 31 entries and not the 32 first planned.
The LLR unit forms its own sixteen path sums from the backward state register,
so the loop's flops carry no extra adders. The LLRs arrive in reverse order,
and the reversal buffer sends them in natural order, 8 pairs a cycle, once
LLR(0) is written.

A tile accepts a segment every 48 cycles with no idle cycle, so the forward of
segment n+1 runs while the backward of segment n finishes. The tile control
keeps two segment slots for this. The sample buffer has two banks because the
backward of segment n reads its bank until cycle 82 while segment n+1 arrives
from cycle 48. The forward-metric buffer has one bank, and each segment writes
its addresses in the opposite order to the one before, aborted segments
included. Segment n+1 then never overwrites an entry that segment n has still
to read, with 16 cycles of margin at every address. One LLR bank is enough,
because segment n+1 writes its first LLR 14 cycles after segment n has left it.

4.2 Latency budget
------------------

The latency runs from the cycle in which beat 0 is at smp_data (cycle 0) to
the cycle in which the last LLR beat is at llr_data. It is budgeted in the
following table.

============================================================  ==========
Step                                                          Cycle
============================================================  ==========
beat 0 on smp_data                                            0
top input register, distributor select register               1, 2
distributor data register, tile beat control register         3
beat 0 in its sample bank                                     4
forward branch metrics (two stages), forward step t           6 + t
alpha(31) in the forward state register (bypass to LLR unit)  53
backward step u                                               37 + u
backward step 47 (symbol 0)                                   84
LLR unit (three stages), LLR(0) in the reversal buffer        87
tile output register, beats 0 to 3                            88 to 91
top output register, beat 3 on llr_data                       92
============================================================  ==========

The recursions take 79 of the 92 cycles, and their step count is fixed by the
algorithm. The other five cycles to the bound of 97 are the whole margin for
added register stages. A stage added to the sample broadcast or the LLR return
must be passed exactly once by every tile's path, so that all tiles keep one
latency and the OR collector stays free of collisions.

5 Interfaces
============

The top's ports are given in the interface document, section 1. The tile's
ports are all on its street edge, as the following table gives. A beat's
select, index and abort reach the tile one cycle ahead of its data, tag and
configuration, and are registered at the pin. In the next cycle the beat's
data goes from the pins straight into its bank, whose gate that register
opens. Outputs leave from registers. The beat timing is given in the
interface document, section 11.

===========  =====  =====  ===========================================================
Port         Dir    Width  Function
===========  =====  =====  ===========================================================
core_clk     in     1      clock
core_rst_n   in     1      synchronous reset from the top's reset tree
eng_en       in     1      engine enable, for the engine clock gate
seg_sel      in     1      the beat of the next cycle is for this tile
seg_beat     in     2      index of the beat of the next cycle
seg_abort    in     1      the open segment is broken, a cycle ahead as seg_sel
seg_data     in     96     samples, a cycle after their seg_sel
seg_tag      in     8      segment tag, taken with beat 0's data
cfg_ref      in     42     reference levels, level l in bits 6l+5:6l, taken with beat 0's data
cfg_shift    in     2      branch metric shift, taken with beat 0's data
llr_data     out    80     LLR beat, zero when not valid
llr_valid    out    1      beat valid
llr_tag      out    8      segment tag, zero when not valid
scan_en      in     1      shift enable, also opens every clock gate
scan_in      in     4      scan chain inputs
scan_out     out    4      scan chain outputs
===========  =====  =====  ===========================================================

seg_abort is shared by all tiles and is not qualified by seg_sel. It aborts
the one tile that has received beat 0 of a segment but not yet beat 3. A tile
with no open segment ignores it, including a tile that receives beat 0 in the
same cycle. This is needed because an early smp_start puts the abort of one
segment and beat 0 of the next, on another tile, into the same cycle.

6 Control, clocks, resets and modes
===================================

6.1 Distributor and collector
-----------------------------

The distributor tags every accepted segment start and offers the segment to the
next enabled engine after the last one assigned. An engine is free 48 cycles
after it was sent its last beat 0, which the distributor counts for each engine,
because the tile schedule is fixed and a status line from the tile would come
too late (a tile holds each segment for about 89 cycles). A segment whose engine
is not free is dropped, and the pointer advances only on an assignment, so 11
engines carry 7.33 symbols per cycle and 8 carry 5.33. Every tile has the same
latency, so segments leave in arrival order and the collector is an OR of the
tiles' outputs, registered at the east edge.

6.2 Clocks and modes
--------------------

The following table gives the clocks in each mode.

=========  =======================  =========  ====================
Clock      func                     shift      Uncertainty (setup,
                                               hold)
=========  =======================  =========  ====================
core_clk   705 ps                   10 ns      21 ps, 8 ps
apb_clk    10 ns, asynchronous      10 ns      21 ps, 8 ps
=========  =======================  =========  ====================

The modes are func, with scan_en at 0, and shift, with scan_en at 1. Scan is
full scan on every flop, with chains per clock domain and no lockup latches.
The tile has four chains. The top has six, four running through the tiles in
series and one for each of its own clock domains. Flops are swapped for the
scan flop after the floorplan and stitched by location after the first global
placement. scan_en drives the test enable of every clock gate.

6.3 Crossings
-------------

The configuration crosses from the APB domain by a four-phase handshake with a
56-bit holding register (7 levels of 6 bits, 2 shift bits, 12 enables). The
status counters cross to the APB domain by a four-phase snapshot handshake with
a 160-bit snapshot register. Both data registers have no reset and load only
while their handshake is idle, so a reset on either side moves only the
request and acknowledge and never changes data that the other side samples.

The receiving side of each handshake acts only on a rising edge of its
synchronized request, that is, after it has seen the request low. A request
that is already high when a core reset ends is acknowledged without loading.
Without this rule a core reset shorter than an apb_clk period lets the core
take a holding register that is about to change, or reload the snapshot while
the APB side samples it.

The APB side's flops act on apb_rst_n only from the third apb_clk edge after
the pin falls. Until then an APB side in a random power-up state can raise
the commit request, with a holding register loaded from staging registers
that were never reset, and a core reset of the minimum length can end inside
that window. The commit crossing therefore arms its rising-edge rule only
while the apb_rst_n pin, taken into core_clk by a synchronizer of its own,
reads high. The core reads the pin low within three core_clk edges, and a
core reset that ends while it reads low leaves the rule disarmed until the
pin has risen again, by which time the APB side's flops have been reset and
hold the request low. Once armed, the rule stays armed while the request is
low, through an APB reset too, so a transfer already under way when an APB
reset comes still completes (interface, section 8.3).

The snapshot crossing writes its fail flag once for each request, when the
core first acknowledges it: 0 with a snapshot, and 1 for a request that was
already high when a core reset ended, which reads back with apb_pslverr. A
flag without reset marks the request as answered until it falls, so the
acknowledge that follows a short core reset leaves the snapshot and the fail
flag as they are while the APB side may be answering from them. The APB side
raises a request only while its synchronized acknowledge reads low and takes
the snapshot and the flag only while it reads high, so both are still
whenever it samples them. The snapshot crossing takes nothing from the APB
side but the request, so a request from an APB side that has not been
through its reset loads only a snapshot that no read takes, and the APB
reset ends that read.

Release 1.2's top has neither of the last two rules: its core arms as soon as
it sees the request low after its own reset, and its first acknowledge after
a core reset writes the fail flag again. The tops of release 1.6 have both
(section 9).

The core asks for its configuration with a level, cfg_want, that resets to
asserted, crosses to the APB domain and falls when a configuration arrives. A
core reset too short for apb_clk to see still gets the set sent again, and no
sample is accepted until then. After an APB reset the defaults are committed.

6.4 Resets
----------

Both resets pass through a two-flop synchronizer in their own domain, and every
flop then sees a synchronous reset. apb_rst_n also passes through one in the
core domain, for the commit crossing (section 6.3). The core reset reaches every core flop, in
the top and in the tiles, through a registered tree of equal depth (root,
one branch register for each tile and one for the top, and a leaf register at
each tile's pin and in the top), so every core flop leaves reset in the same
cycle and the sample port opens only once every tile is out of reset. The
engine clock gate is held open while its tile is in reset, so a tile that
starts disabled is still reset.

The minimum lengths follow from these depths. A low pin is captured by the
first synchronizer stage within 2 cycles, allowing for metastability. The tree
then carries the pulse with its length. The clock gate opens in the first cycle
of the pulse at the tile, and the gated flops reset at the next edge. The
handshake registers reset in one cycle, and their rising-edge rule makes a
longer core reset unnecessary for a request that is already high when the
reset ends. A request that an APB side not yet reset raises after that is
kept out by the commit crossing's reading of the apb_rst_n pin, not by the
length of either reset, since either may come at any time. The core reset
therefore needs 4 core_clk cycles and the APB reset 4 apb_clk cycles.

7 Floorplan
===========

7.1 Regions
-----------

The outline is 270.864 x 136.2 um (1.99:1), set so that the flat utilization
is 68% at the RTL freeze of release 1.2 (section 8.2). Flat utilization is the cell area of
all levels (twelve tiles and the top, taps and fill excluded) over the core
area less the keep-out. The regions follow the data flow from west to east, as
the following table gives.

=================  ============================================  ==============================================
Region             Place and size                                Contents
=================  ============================================  ==============================================
north row          six tiles of 38.448 x 62.1 um, abutted,       u_tile[0] to u_tile[5], west to east, R0
                   from the west edge to 40 um short of the
                   east edge
street             between the rows, 12 um, full width           input register and distributor at the west end,
                                                                 sample broadcast and repeaters, collector OR
                                                                 chain, core clock spine, tile pin access
south row          six tiles, abutted, from 40.176 um east of    u_tile[6] to u_tile[11], east to west, MX
                   the west edge to the east edge
south-west corner  40 x 62 um, under the street                  APB block, crossings, status counters, reset
                                                                 synchronizers, APB, reset, scan and apb_clk
                                                                 pins
north-east corner  40 x 40 um keep-out on all layers             nothing, and no pins along it
east end           40 x 40 um, under the keep-out and above      collector output register, llr pins
                   the street
=================  ============================================  ==============================================

Samples enter on the west edge at the street's west end and LLRs leave on the
east edge below the keep-out. APB, clocks, resets and scan are on the south
edge. The tiles' pin edges face the street in both rows.

7.2 Routing and power
---------------------

The sample bus crosses the die from the distributor to all twelve tiles in one
cycle, and one copy serves both rows. It runs on M6 over the street and over a
band along each row's street edge, where the top's M6 straps stay out but for
one narrow pair over each tile's port registers (section 7.3). The LLR
chain and the per-tile lines (seg_sel, eng_en) run on M4 in the street, and the
street's cells are fed from M7. The LLR streams return in one cycle, ORed at
each tile pair, to the output register under the keep-out.

The first routed top showed that this layer plan does not fit when every net
is held to it. The street's M2 to M7 supply via stacks cut about half of its
M6 tracks at every M7 strap, not the seventh first assumed, so only the nets
that span two tiles or more are held to M6 and M4, and the router places the
rest. Synthesis also builds each collector OR as a balanced tree, whose wires
cross the street several times, so global placement rebuilds each OR as a
chain in the order of the tiles' pins along the street (run r05).

core_clk enters at the middle of the south edge and reaches the street on M7
over a south-row tile. A balanced tree along the street feeds the twelve tile
clock pins early by the tile's own insertion delay, and the top's registers
late through delay trunks (section 7.4), so that tile and top registers share
one mean arrival.

Tiles route on M1 to M5 with their supply pins on M5 straps. The top routes
signals on M1 to M7, and its grid uses M6 to M9 with M8 and M9 for supply only.
The top's M6 straps cross the tiles' M5 straps. The top is fed from the chip's
bumps on a 40 um grid over the block, VDD and VSS alternating and none over the
keep-out. Each bump is modelled as feed points across its 16 um pad on the M9
straps, and these are the top's power sources in sign-off. The keep-out is
obstructed on every routing layer, Pad included.

7.3 Power grid
--------------

The grid follows from where the first whole sign-off (run r06) dropped, broken
down by layer in run r07. The tile's drop lay on its M2 rails, which carry
nearly all of the rail current at 46 ohm/um, between M5 strap pairs 10.8 um
apart and beyond the last pair at the east end. The rail drop grows with the
square of the strap pitch and the stack drop with the pitch, so the tile takes
six pairs 6.912 um apart, centred on its core, so that no rail runs more than
half a pitch past a strap.

The top's analysis draws a hard block's current at the middle of each of its
pin shapes. With whole-length pins, each tile's 15.4 mA ran along its 0.12 um
M5 pins to that point, and 94% of the top's drop lay there. The tile's supply
pins are therefore drawn only at the sites where the top's M6 straps land:
every 2.7 um from 5.96 um to 59.96 um and one at 3.3 um over the port
registers, each holding one strap of either net, since VDD and VSS swap
between the rows. The top places one M6 pair on each site, narrowed to 0.16 um
in the broadcast band. The straps themselves stay whole in the tile.

The 3% per rail is shared between the levels by what was measured, not by
the first estimates (review findings R11 and R15), as the following table
gives. A tile cell sees the top's drop at its pin sites plus the tile's own,
so the shares add.

.. list-table::
   :header-rows: 1

   * - Part
     - Measured
     - Run
   * - tile, from its pin sites to its cells
     - 0.65% VDD and 0.70% VSS, three quarters in the M2 rails, at the
       clock leaves of the street-edge band
     - r09, r10, r13
   * - top, upper grid (M6 to M9 with the V6 arrays)
     - 1.6 to 2.0 mV (0.23 to 0.29%), where 1.8 to 2.7% was estimated
     - r07
   * - top, bumps to the tile pin sites, each site drawing its current from
       the tile's own run
     - 0.6 to 11.7 mV over the sites, the highest (1.67%) at the
       street-edge band sites, where the top's own run reads 2.1 to 3.1 mV
     - r13 (block drop check)
   * - top, bumps to its own cells
     - 1.00% VDD and 1.35% VSS
     - r13

The tile takes 1.0%, its measured 0.70% with room for a tile cell's
current to move between sites. The top takes 2.0%, which holds both its own
cells and the band sites, the highest drop at any tile pin. Sign-off judges
each level alone and draws a tile's current evenly over its 132 sites a rail,
while in the tile's own run the six band sites at y = 3.3 um carry 10.5% of
it, so the block's drop is also checked at every tile cell with each site's
own current (checks/ir/block_drop.py, review finding R14). In run r13 the
worst tile cell drops 2.05% on VDD and 2.06% on VSS by that check, and 1.53%
and 1.56% with the top and the twelve tiles solved as one network.

The top's drop was set by its clock tree until release 1.0: about 330
buffers, most of them BUFx12, which delayed the top's registers by the
tiles' insertion and drew 2.75 mW where the control corner meets the street
(3.41% on VDD, run r10). The tree now delays the top's registers on trunks
(section 7.4), and the top drops 1.00% on VDD and 1.35% on VSS (run r13),
worst at a repeater of the street and at an input buffer of the sample
ports.

7.4 Clock distribution
----------------------

The tile's registers see the clock about 155 ps after the tile's clock pin
at SS, so the top's 813 core_clk registers must see it about that much later
than the tile pins. That delay cannot shrink, only move. Release 1.0 left it
to the tree builder, which built it as 264 leaf buffers of one to seven
registers, 140 of them BUFx12, and stood them along the control corner's
north edge in the street. The corner's fence keeps out every cell that is
not its member, new clock buffers included, so the leaves for the corner's
registers could only stand at its edge. That spot drew 2.75 of the tree's
3.26 mW in 40 x 20 um and set the top's drop (run r10).

The top's registers are now fed from three trunks, one for each region, as
the following table gives. Each trunk is a chain of LVT BUFx4 from the clock
net at the street's middle, laid along the street, and ends in a tap net
that carries its region's clock pins. The tree builder first builds a tree
on each tap, then the tree that feeds the tile pins and the trunks' heads,
balanced by the latency behind each head. The fences are lifted while the
trees are built and set up again with the new cells inside them, and leaves
hold up to 32 registers.

==========  ==================================  ==============  ======
Trunk       Registers                           Region          Stages
==========  ==================================  ==============  ======
street      input stage, distributor            street west of  2
                                                70 um
corner      status counters, crossings, resets  control corner  3
collector   collector and its output register   east of 70 um   1
==========  ==================================  ==============  ======

The builder balances on estimated wires, and the routed trees came out about
11 ps faster at SS and 9 ps at FF on the top's side (run r12). After
routing, the first stages of each trunk are swapped to the RVT buffer of the
same footprint, which moves no wire. Each trunk takes the count of slowed
stages that brings its own registers nearest the mean of the tiles'
registers at the worse of SS and FF, so that every region is balanced with
the tiles. A slowed stage moves SS about three times as far as FF, so the
skew between levels is held to about 5 to 10 ps at both corners rather than
nulled at one. Through run r17 the stages were swapped rank by rank, the
first stage of every trunk first, for the top's mean alone. On the smaller
outline that left the top's mean -7.1 ps at SS and +4.6 ps at FF from the
tiles, and a search over every set for the top's mean (run r18) left -5.1
and +5.2 ps but the corner's registers 20.5 ps late and the collector's
16.9 ps early at SS. By region, every region lies within 9.7 ps of the
tiles, and the top's mean +3.3 ps at SS and +8.1 ps at FF in the flow's
timing (run r19). The port budgets still count from the mean arrival at the
top's registers, and the port registers hang on the street and collector
trunks.

The tile's tree was kept through release 1.1. In release 1.2 it feeds 77
clock gates (the engine gate, the 74 buffer gates and the LLR unit's two
stage gates) beside two ungated flops and the spare flops, and the tree
builder balances each gate's own tree as a sink with its insertion, so the
2,924 registers lie within 12 ps of each other at SS. The insertion fell
from 160.3 to 142.3 ps at SS and from 94.5 to 83.3 ps at FF in the flow's
timing, since far fewer flops hang on the tree (run r17). In the smaller
outline of release 1.2 (section 8.2) the tree is one level deeper, with 148
leaf buffers where the larger tile had 144, and the insertion is 163.2 ps at
SS and 96.7 ps at FF (run r19). The top's trunks are trimmed to it as
above. The insertion is part of the released
interface (Murdochite-BCJR integration notes, section 2), so release 1.2's
tile views and top go together.

7.5 Spare cells
---------------

Each level holds spare cells for later changes in the metal layers alone,
about 1% of its placed cells. They are placed after the repair of the
placed design and before legalization (flow/common/spare_cells.tcl, with
the mix and spacing in each level's settings), in groups on a grid over
the level's rows, so the top's spares lie in the street, the control corner
and the east end, inside the fences as their members. Every input of a
spare gate is tied low by a tie cell of its group, and the gates and ties
are held from repair. A spare flop has its data input tied, its output
open and its clock on core_clk, so the tree builder hangs it on the tree
(at the top, on its region's trunk). Spare flops are left out of the scan
chains. The spares are given in the following table.

=====  =====================================================  =====  ==========================================
Level  Cells                                                  Count  Placement
=====  =====================================================  =====  ==========================================
tile   NAND2x1, NOR2x1, INVx1, BUFx2, AOI22x1, OAI22x1,       96     12 groups, 3 x 4, 12.67 x 15.26 um apart,
       AO22x1, XOR2x1, LVT, 12 of each                               centred in the core
tile   DFFHQNx1                                               12     one a group
tile   TIELOx1                                                24     two a group, in adjacent rows
top    NAND2x1, NOR2x1, INVx1, AO22x1, XOR2x1, LVT, 9 of      45     9 groups: 6 along the street at y = 68.0
       each                                                          um, 45.14 um apart from x = 21.8 um, 2 in
                                                                     the control corner at x = 18.8 um, y =
                                                                     15.6 and 47.0 um, 1 in the east end at
                                                                     (250.6, 84.8) um
top    DFFHQNx1                                               9      one a group
top    TIELOx1                                                9      one a group
=====  =====================================================  =====  ==========================================

A spare is used by clearing its hold from repair and that of its tie net,
then rewiring it in the metal layers. Repair may resize a spare flop to
another threshold of the same footprint. The names are spare_GROUP_CELL,
with ties spare_GROUP_tie_K, so the flow's DEF gives each spare's place.

8 Sizes and margins
===================

8.1 Budgets
-----------

The budgets below are derived from the requirements and corrected by the trial
synthesis and the first layouts, whose figures stand in the run records
(runs r01 to r04).

=================  =============================================================================
Item               Budget
=================  =============================================================================
cells              tile about 9,300 synthesized and 10,600 placed, top about 3,800 synthesized
                   and 6,700 placed, about 134,000 placed in all (release 1.1: 14,000 and
                   15,200 a tile, 3,500 and 5,900 at the top, 188,000 in all)
tile area          about 1,830 um2 of cells with scan flops, 79% of its core at freeze, about
                   85% after the clock tree and repair, routed alone on M2 to M5 (release 1.1:
                   2,250 um2 and 89%)
top area           about 6,640 um2 of street and corners for about 930 um2 of top cells
latency            92 cycles against 97
tile inputs        at the pin by 450 ps after the clock at the tile's registers, leaving about
                   200 ps for the path inside, to the beat control register for the control
                   pins and through an input buffer to 8 bank flops (2 for a header bit) for
                   the data pins, whose gates delay their clock by one gate
tile outputs       at the pin by 150 ps, leaving about 480 ps for the street and the OR chain
                   once 21 ps of uncertainty, setup and 5% OCV are taken
static IR drop     tile 1.0% from its own pins, top 2.0% from the bumps, 3% in all (section 7.3),
                   at the workload's average power and at its busiest cycle
Vt                 SLVT at most 28% of the cells at each level, in the routed layout
=================  =============================================================================

8.2 Derivations
---------------

The core clock is the lane rate over 80 symbols, 113.4375 GBd / 80 = 1.418 GHz,
a period of 705 ps. The tile count follows from the tile rate, 32 symbols in 48
cycles, against the 8 symbols per cycle of one slice: 8 / (32 / 48) = 12.

The requirements estimated about 25,000 cells a tile and 30,000 at the top. The
trial synthesis gave 13,877 and 3,470 with every function in place, so the
plan's cell counts were high, and the outline follows the measured areas.

The outline follows from the flat utilization of 68% at RTL freeze, the 2:1
aspect, the 12 um street and the two 40 um end columns that the keep-out
imposes. With tiles of width w and height h, the die is 6w + 40 by 2h + 12. The
end columns and the street hold about 7,200 um2 but only about 500 um2 of top
cells, so the tiles carry the utilization. Twelve tiles of 2,252 um2 after the
scan swap and 501 um2 at the top, 27,525 um2 in all, need 40,480 um2 of core
less the keep-out at 68%. A tile of 41.472 x 66.42 um (96 sites by 246 rows)
gives a die of 289.008 x 144.84 um, 40,260 um2 of core less the keep-out and
68.4% flat. Each tile is then 82% full at freeze, and review finding R12 was
answered by routing it alone after the clock tree and repair at 89.4% of its
core (run r03).

Release 1.2's clock gates took the hold multiplexers and the data pin
registers out of the tile, a sixth of its cell area, so the outline was
derived again at release 1.2's freeze (section 10, review finding R24). In
release 1.1's outline the flat utilization fell to 61.02% (run r17). Twelve
tiles of 1,976 um2 once routed and about 850 um2 at the top need 35,900 um2
of core less the keep-out at 68%. A tile of 38.448 x 62.1 um (89 sites by
230 rows) gives a die of 270.864 x 136.2 um (1.99:1), 35,292 um2 of core
less the keep-out and 69.58% flat (run r19). The routed tile fills 85% of
its core, where release 1.0's filled 89.4%. The height keeps four rows of
bumps on the 40 um grid, which needs 136 um.

The street carries about 280 nets east to west at the first tile column
boundary: 151 broadcast bits (96 samples, 8 tag, 42 levels, 2 shift, 2 beat
and 1 abort), 89 LLR bits, about 30 per-tile lines and about 10 others. A 12 um
street gives about 190 M6 and 250 M4 tracks, before supply, repeater vias and
pin stubs.

The recursion loop sets the clock: a 9-bit add, a four-way modulo compare and a
select, built from parallel pairwise compares of the four candidates, in 705 ps
at SS (0.63 V, 100 C) with 5% OCV, 21 ps of uncertainty, scan flops and clock
gates. It carries no multicycle or false path. Synthesized alone in a register
wrapper it arrives at 535 ps with LVT cells only (run r01).

9 Verification and figures
==========================

The reference model is written from section 2 before the RTL. The self-checking
top-level testbench is written from this document and the interface document.
Its workload run measures the LLR pairs delivered per cycle over sustained
traffic (FIGURE symbols_per_cycle, at least 8), and every run prints the largest
latency of a complete segment (FIGURE segment_latency_cycles, at most 97).
A second top-level bench sweeps a core reset across counter reads and checks
that an answer given before the core leaves reset carries the count from
before it. Two more run power-ups from random states of the crossings and
the register block, with the core reset at its minimum, and sweep a short
core reset over a counter read in 20 ps steps (section 6.3). They set and
watch the crossings' flops by name, so they run as the project's own test
(make crossing-benches) and not in sign-off's coverage and mutants checks. It counts in the coverage and mutants checks of sign-off, but not
at a release.

The project's own scripts measure the flat utilization, the Vt mix, flat timing
across the levels, the clock skew between levels, the worst slack of every
forward and backward loop at SS (the loop-slack table), a scan shift through
every chain, and a four-state check that no control output is unknown after
reset. The block's main job is no memory or link protocol, so no protocol model
is written.

Each of these scripts, and the tile's output load, the boundary split of the
grade and the block drop, is proved by a fault planted in a copy of the build
that sign-off's faults check makes: the script must pass on the copy and fail,
with its own message, once the fault is in. The power is given at SS, TT and
FF with the leakage apart, and the drop limits are held at the workload's
busiest cycle as well as at its average power. The views that a chip takes
(abstract, timing views and constraints of both levels) are committed for
each release with a manifest of their sha256 and of the routed netlists, GDS
and SPEF, and sign-off's rebuilt check holds them to the views of every whole
run.

10 RTL freeze
=============

The RTL is frozen at commit 75ee0ef, the last change to rtl/, which the first
whole sign-off runs and the testbench called for. From then on an RTL change
needs a reason from a report, a review or a failing test. The outline at
freeze is given in the following table.

=====================================  =====================  =====================
Item                                   Freeze of 75ee0ef      Freeze of 97fe7fb
=====================================  =====================  =====================
die                                    289.008 x 144.84 um    270.864 x 136.2 um
die_area_um2                           41,860                 36,892
core less the keep-out                 40,260 um2             35,292 um2
tile                                   41.472 x 66.42 um      38.448 x 62.1 um
flat utilization, scan netlists        68.4%                  63.9%
flat utilization, routed               73.61%                 69.58%
=====================================  =====================  =====================

The scan-netlist figures are derived from the cell areas after the scan
swap (section 8.2). The routed figures were measured by the project's flat
utilization script, the first on the layouts of the CI run of commit
9925abd, the second on the routed tiles and placed top of run r19.

The freeze was lifted for release 1.2, whose reason is the power breakdown
of release 1.1 (section 11). Its RTL is frozen again at commit 97fe7fb. The
gating removed a sixth of the tile's cell area, so the flat utilization in
release 1.1's outline fell to 61.02% (run r17), and the outline was derived
again from the frozen RTL (section 8.2). Release 1.2 is given in that
outline.

11 Release 1.2 changes for power
================================

Release 1.1 drew 134.67 mW at the workload, 10.73 mW in each tile and 5.86 mW
in the top's own cells (power breakdown of run r14). Four flop banks drew
4.30 mW of each tile, almost all of it internal power at the clock pins of
flops that held, since each bank writes at most one entry a cycle, and the
tile's clock tree drew 2.17 mW to reach them. The RTL changes that followed
are given in the following table, each with its reason from that breakdown.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Change
     - Reason (run r14)
   * - forward-metric buffer
     - One clock gate an entry, its enable decoded from a write address
       register, no hold multiplexer
     - 1,116 flops, 1.77 mW, each entry written once in 48 cycles
   * - sample double buffer
     - One clock gate for each beat of a bank and for each bank's header,
       written straight from the pins
     - 872 flops, 1.37 mW, each beat written once in 48 cycles
   * - LLR reversal buffer and output register
     - One clock gate a pair, and one for the output register, which opens to
       load a beat, to clear the port after it and in reset
     - 409 flops, 0.73 mW, each pair written once in 48 cycles, the output
       register loaded in 4
   * - tile pin registers
     - The 148 data pin registers removed. Select, index and abort come a
       cycle ahead of the data and open the bank's gate from the beat
       control register (Murdochite-BCJR interface, section 11)
     - 152 flops, 0.42 mW, loaded in every cycle for 4 beats in 48
   * - LLR unit
     - Its two pipeline stages clocked through gates of their own while the
       LLR lane holds a symbol, and the forward-metric read address held
       while the lane is idle
     - 183 flops, 0.60 mW, with the adders behind them, busy in 32 of 48
       cycles
   * - distributor and commit crossing
     - Data and tag one register later than the select, and the levels
       loaded three cycles after the enables, so the segment latency stays
       92 cycles and each segment keeps one set
     - the tile's gates need the select a cycle ahead of the data

Two further changes were weighed and not made. A sample bus for each row
would halve the tiles that see each beat, but would double the broadcast's
wires in a street whose M6 tracks were already short (section 7.2). The
bus's repeaters drew 1.60 mW and the tiles' input buffers 0.19 mW each in
run r14, so a second bus could save at most about 1.2 mW of the tiles'
input power, for about 100 more long nets. Hanging the buffer gates behind
the engine gate would stop their clock pins in a disabled engine, but would
put two gates into every buffer's clock path, and at the workload every
engine is busy (review finding R23).


The changes took a sixth of the tile's cell area out, so release 1.2 takes
a smaller outline, derived again from the frozen RTL at 68% flat (section
8.2). The power target holds in both outlines: 66.09 mW in release 1.1's
(run r17) and 65.85 mW in release 1.2's (run r19).

12 Speed grade 1500
===================

12.1 Grade
----------

Speed grade 1500 is release 1.2's RTL and testbench, with the reset
crossings' patch of release 1.6 in the top (section 6.3), built again
for a lane of 120 GBd at 80 symbols per cycle, a core clock of 1.5 GHz. Its
functional core period is 666 ps. Every cycle figure holds as in release
1.2: 8 symbols per cycle, a segment latency of 92 cycles against 97, the
tile's 48-cycle schedule and one trellis step per cycle, with no multicycle
or false path on any loop. INFO reads as in release 1.2, with metal revision
0, because the grade is a build of its own base layers. The grade takes the
place of release 1.2 in the module's floorplan: the top's outline
(270.864 x 136.2 um), pins, keep-out, bumps and layer use are release 1.2's,
so the top's abstract is the same and only its timing views differ. The
tile's outline is 38.448 x 62.1 um. At 1.418 GHz the hand-off is release
1.6: release 1.2's tile under release 1.2's top with every patch of eco/
(the INFO metal revision field and the reset crossings), laid out again.

The grade has two configurations of its own, which the following table
gives. The clocks, modes and port prefixes keep their names.

=====  ==================================  ==================
Level  Configuration                       Build
=====  ==================================  ==================
tile   signoff/bcjr_tile_g1500.toml        build/g1500/tile
top    signoff/bcjr_top_g1500.toml         build/g1500/top
=====  ==================================  ==================

12.2 Constraints
----------------

One set of constraints serves both grades. The functional core period is
read from CORE_PERIOD_PS, which each configuration's modes and the flow
give, and is 705 ps when none is given. Shift mode still sets core_clk to
10 ns. The reset and crossing bounds of the top (set_max_delay on
core_rst_n, apb_rst_n and both directions between core_clk and apb_clk)
take the functional period in func and shift alike, 666 ps in the grade
and 705 ps in release 1.2 (review finding R26). The port delays keep their
absolute values (280 ps on the samples, 320 ps on the LLRs, 5 ns on APB),
because the feeder, the channel to the decoder and the APB master are
unchanged. make writes each grade's hand-off SDC with the period fixed in
it, and every own check that times the block takes the period of the grade
that it checks (R27).

The following table gives the clocks of the grade.

=========  ======================  =========  ====================
Clock      func                    shift      Uncertainty (setup,
                                              hold)
=========  ======================  =========  ====================
core_clk   666 ps                  10 ns      21 ps, 8 ps
apb_clk    10 ns, asynchronous     10 ns      21 ps, 8 ps
=========  ======================  =========  ====================

A 10 ns apb_clk cycle is 15.0 core cycles at 1.5 GHz against 14.2 at
1.418 GHz. The crossings keep their handshakes, and their latency in
apb_clk cycles is unchanged.

12.3 Budgets
------------

Run r19's figures at 705 ps, less the 39 ps that the period loses, gave the
plan's budget: the loops at -2.5 ps, the tile at -9.2 ps and flat timing at
-6.7 ps on release 1.2's layout. Release 1.2's tile slack of +29.8 ps is
set by an input pin path (seg_data[87] into a beat register of the sample
buffer), and +34.9 ps by an output pin path, so both would take the whole
39 ps. The grade was therefore first synthesized at 666 ps and laid out with
release 1.2's settings. Synthesis added 2.1% of cell area, and the routed
tile holds 2,031.4 um2 of cells, 87.6% of its core of 2,319.7 um2, inside
the routed band that ends near 88% (review finding R28). The loops then
have +14.5 ps and flat timing +14.5 ps, so no Vt swap, flop master or
placement change was needed (run r25).

The split of the pin budgets between the tile and the street was derived
again from the grade's first placed top (R29). With release 1.2's budgets
(inputs at the pin by 450 ps, an output delay of 555 ps) the worst path
through each group of tile pins has the following sides at SS (run r25).

===================  ==========  ==============  ==============
Boundary             Flat slack  Tile side       Top side
===================  ==========  ==============  ==============
segment inputs       +43.2 ps    about +9 ps     about +34 ps
configuration        +78.2 ps    about +9 ps     about +69 ps
LLR outputs          +63.7 ps    about +5 ps     about +59 ps
===================  ==========  ==============  ==============

The tile's output path is a flop and one output buffer, about 73 ps from
the clock to the pin, and a tighter budget buys only the tile's own slack.
A split of 440 ps and 536 ps, which gave the tile 10 and 19 ps more, grew
the top's hold repair by about 40 to 160 buffers and left global-route
overflow in the west street (run r26). The grade therefore kept inputs at
450 ps and an output delay of 555 ps, both sides of every group
non-negative, and the tile's constraints give the split by period. The
output delay later became 535 ps, when the tile's outputs took the load
that the top gives them (section 12.5).

The top is synthesized at release 1.2's period in both grades, and the
layout's repair works to 666 ps. Its pins are release 1.2's, placed from
the pin plan that release 1.2's floorplan writes, so its abstract is
release 1.2's. On the grade's tile views the top's repair left gcell edges one
track over at the M7 straps' via stacks in the street, whose tracks those
stacks already take from the global router's capacity, so the grade's top
holds back 0.10 of the tracks at global route instead of 0.15 (run r27).
On the tile views of section 12.5 the top's placement left 7 edges one
track over in the street's pin rows at x = 77 to 106 um, where the ends of
tiles 1 and 2 above and of tiles 11 and 10 below meet within 1.7 um, and
holding back 0.05 still left 4. The grade's top therefore places the street
at a target density of 0.50 instead of 0.55, which spreads the cells that
crowd those pin rows; at 0.45 the hold repair left 2 edges over at the same
place, and at 0.50 none (run r29).

Power rises with the clock, and with it the static drop. Their figures at
the grade and the skew between levels are given in the release notes from
the grade's sign-off runs.

12.4 Bench at 666 ps
--------------------

The bench's reset_phase test repeats a minimum core reset in the same
phase of apb_clk. It needs the count of core cycles after which the two
clocks return to the same phase. That count is the apb_clk period in ps
divided by the greatest common divisor of the two periods: 2,000 at 705 ps
and 5,000 at 666 ps. The bench first searched at most 4,000, so at 666 ps
it stopped itself with "bench cannot predict", a fault of the test and not
of the design (review finding R30). The bench now searches up to 10,000
cycles, which any pair of periods in whole picoseconds meets, and it
changes in that line alone. The grade runs every test of the bench, as
release 1.2 does.

reset_phase first applies the minimum core reset 0 to 14 core_clk edges
after an apb_clk edge. At 705 ps a 10 ns period holds at most 15 core_clk
edges, so those offsets are every edge of a period. At 666 ps a period
holds 15.02 cycles, and one period in 67 to 83, by the apb_clk phase, holds
a sixteenth edge, less than 10 ps before the next apb_clk edge. The bench
never applies a reset there (R32). Its other offsets put the reset at every
other core_clk edge of the period, from the first edge after an apb_clk
edge to the fifteenth, which falls 10 to 676 ps before the next one. The
edge in the last 10 ps before an apb_clk edge is reached only by a bench of
its own: tests/benches/offset_bench.py, run by make g1500, writes a copy of
the bench whose reset_phase also waits for a period that holds a sixteenth
edge and resets on it. It runs as an extra bench of both grade
configurations, and at 705 ps, where no period holds such an edge, it
fails.

12.5 Tile output load
---------------------

Release 1.2's tile constraints load every output with 10 fF, an estimate
of 30 um of M4 in the street and one OR gate of the collector chain (about
7 fF, rounded up). In the top the nets that tile outputs drive are heavier:
in the grade top's sign-off parasitics (run r28) the worst holds 21.3 fF,
20.4 fF of it wire, on tile 0's LLR outputs, whose street wires reach the
collector chain; in every other tile the worst is at most 12.3 fF. A budget
lighter than the load lets the tile's own sign-off pass on a load that the
top does not give it, and flat timing left the grade's tile outputs +2.7 ps
on their own side (R31).

The grade's tile therefore takes 25 fF, the worst net rounded up to the
next 5 fF as the first estimate was, in its constraints (by period, as the
pin budgets) and its configuration. At 25 fF the tile's output path, an
SLVT scan flop and a BUFx12f, arrived 11 ps after the 555 ps output delay
in the flow, with no stronger stage left, so the grade's output delay is
535 ps. The tile then gains 20 ps on its outputs and the street gives them
up from the +47.9 ps that it kept on the LLR outputs (run r28). make
tile-load reads the top's sign-off netlist and parasitics and checks that
no net that a tile output drives exceeds the tile configuration's load. On
the grade top rebuilt on the new tile views the worst is 23.1 fF, on tile
0's llr_data[73], within the 25 fF (run r29), and flat timing then keeps
+18.1 ps on the tile's side of the outputs and +67.1 ps on the street's.
The rebuilt tile holds 2,052.5 um2 of cells, 88.5% of its core.

Release 1.2's tile is released and stays as it is, at 10 fF and 555 ps. In
its top's sign-off parasitics (run r28) the worst net that a tile output
drives holds 20.5 fF, on tile 0's LLR outputs again, and flat timing, which
times every tile's cells into the top's extracted nets, keeps +20.9 ps on
the tile's side of those outputs at SS (run r28). The integration notes
give both.
