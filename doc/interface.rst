==================================
Murdochite-BCJR interface
==================================

Murdochite-BCJR takes 16 six-bit samples per core_clk cycle in 64-sample
segments and returns, for every decoded symbol, the LLRs of its two Gray bits.
This document gives everything that can be seen at the ports and registers of
bcjr_top. The arithmetic that produces each LLR is given in the specification
(Murdochite-BCJR specification, section 2), and the results are bit-exact
against the reference model.

1 Ports
=======

The ports are grouped by interface in the following table. Every output is
driven from a register.

==================  ====  =====  =========  =====  ===========================================
Port                Dir   Width  Clock      Edge   Function
==================  ====  =====  =========  =====  ===========================================
core_clk            in    1                 south  core clock, 1.418 GHz
apb_clk             in    1                 south  register clock, 100 MHz, asynchronous
core_rst_n          in    1      none       south  core reset, active low
apb_rst_n           in    1      none       south  register reset, active low
smp_data            in    96     core_clk   west   16 samples, sample m in bits 6m+5:6m
smp_valid           in    1      core_clk   west   beat valid
smp_start           in    1      core_clk   west   first beat of a segment
llr_data            out   80     core_clk   east   8 LLR pairs, symbol m of the beat in bits 10m+9:10m
llr_valid           out   1      core_clk   east   beat valid
llr_tag             out   8      core_clk   east   segment tag
apb_psel            in    1      apb_clk    south  APB3 select
apb_penable         in    1      apb_clk    south  APB3 enable
apb_pwrite          in    1      apb_clk    south  APB3 write
apb_paddr           in    12     apb_clk    south  byte address
apb_pwdata          in    32     apb_clk    south  write data
apb_prdata          out   32     apb_clk    south  read data
apb_pready          out   1      apb_clk    south  transfer done
apb_pslverr         out   1      apb_clk    south  transfer error
scan_en             in    1                 south  scan shift enable, opens every clock gate
scan_in             in    6                 south  scan chain inputs
scan_out            out   6                 south  scan chain outputs
==================  ====  =====  =========  =====  ===========================================

Sample 0 of a beat (bits 5:0) is the earliest in time. All sample and LLR
fields are two's complement. The block parameter NUM_TILES (8 to 12, 12 as
built) sets the number of engines.

2 Sample interface
==================

2.1 Segments
------------

A segment is 64 samples carried in four beats in consecutive core_clk cycles.
Its first beat has smp_valid and smp_start high, and the next three have
smp_valid high and smp_start low. Samples 0 to 15 and 48 to 63 are the
acquisition samples, and samples 16 to 47 carry the 32 decoded symbols
(symbol k is sample k + 16). The port has no backpressure. At full rate a new
segment starts every fourth cycle.

Every segment start that the port accepts takes the next segment tag, modulo
256, starting from 0 after each core reset. A start with smp_valid low is not a
start. A beat with smp_valid high and smp_start low outside a segment is
ignored.

2.2 Engine assignment
---------------------

Each segment is offered to one engine, the first enabled engine after the one
that was last assigned a segment (round robin in engine order 0 to
NUM_TILES-1, the first offer after a core reset going to the first enabled
engine from engine 0). An engine is free when at least 48 cycles have passed
since it was sent the first beat of its last segment. A segment offered to an
engine that is not free is dropped, and the pointer stays where it was, so the
next segment is offered to the same engine. A dropped segment still consumes
its tag.

With all engines enabled and traffic at full rate, every segment is assigned
and the block delivers 8 symbols per cycle. With 11 engines enabled it
delivers 7.33 and with 8 engines 5.33, as every twelfth (or every third)
segment is dropped. With no engine enabled every segment is dropped.

2.3 Broken segments
-------------------

A segment is broken when one of its beats 1 to 3 has smp_valid low, or when
smp_start comes again in one of its beats 1 to 3. A broken segment that was assigned is
aborted. Its engine still runs the schedule for it and stays busy for the same
48 cycles, but delivers nothing, and its tag does not appear at the output. An
early smp_start is the first beat of a new segment, which is tagged and offered
in the usual way. After a missing smp_valid, beats are ignored until the next
smp_start.

2.4 Port closed
---------------

The sample port is closed while the core domain is in reset and, after a core
reset, until the core has received its configuration (section 6.4). While it is
closed every beat is ignored, takes no tag and is counted nowhere. A segment
whose first beat came while the port was closed is ignored whole, even if its
later beats come after the port opens.

3 LLR interface
===============

Each delivered segment leaves as four beats in consecutive cycles with
llr_valid high and the segment's tag on llr_tag in all four. Beat b carries
symbols 8b to 8b+7, symbol 8b+m in bits 10m+9:10m. Within a pair, bits 9:5 hold
the LLR of the left Gray bit and bits 4:0 the LLR of the right Gray bit, each a
5-bit two's complement value from -16 to 15. A positive LLR favours 0. The
Gray code of a symbol d is 00, 01, 11, 10 for d = 0, 1, 2, 3 (left bit first).
When llr_valid is low, llr_data and llr_tag are zero.

Segments leave in the order in which they were accepted, with every segment's
latency the same. The segment latency is the number of core_clk cycles from the
rising edge that samples the segment's first beat at smp_data to the rising
edge that samples its last LLR beat at llr_data. It is 92 cycles for every
segment, against a bound of 97. A testbench that counts in this way prints it
as FIGURE segment_latency_cycles.

Two engines presenting a beat in the same cycle cannot happen in correct
operation. If it happens, the ORed beat is delivered and the COLLISION counter
counts the cycle.

4 Engine enables
================

The enables take effect at segment starts, for new segments only. An engine
that is disabled while it holds a segment finishes that segment and delivers it
in full, and its clock gate stays open until the segment has left. A disabled
engine is skipped by the round robin. When it is enabled again it is offered
segments under the usual free rule.

5 Registers
===========

5.1 Access
----------

The registers are on APB3 with a 12-bit byte address and 32-bit data. Every
access to a register has one wait state, so apb_pready is high in the second
cycle of the access phase. A write takes effect, and a read other than of a
counter takes its value, at the apb_clk rising edge one period before the
edge that completes it. A read of a status counter waits for a snapshot from
the core domain (section 7) and completes within 8 apb_clk cycles. apb_prdata is
zero except in the cycle that completes a read. Unused bits read as 0 and
ignore writes.

An access to an unmapped address, a write to a read-only register, and a commit
while a commit is pending complete with apb_pslverr high and change nothing. A
read that fails in this way returns 0.

The block drives apb_pready, apb_prdata and apb_pslverr only in the access
phase of an access in progress. An access that the master abandons, as it does
at an APB reset, gets no answer. An access whose access phase begins before
the register block has left reset (section 8.1) waits until it has, and then
has its one wait state.

5.2 Register map
----------------

The register map is given in the following table. Staging registers read back
the value last written, not the value in use.

======  ==========  ====  ================  =============================================
Offset  Name        Type  Reset             Fields
======  ==========  ====  ================  =============================================
0x000   ID          RO    0x42434A52        identification
0x004   INFO        RO    see below         [3:0] number of engines, [15:12] metal revision
0x010   REF_LO      RW    see below         [5:0] level 0, [11:6] level 1, [17:12] level 2, [23:18] level 3, [29:24] level 4
0x014   REF_HI      RW    see below         [5:0] level 5, [11:6] level 6
0x018   SHIFT       RW    2                 [1:0] branch metric shift
0x01C   ENABLE      RW    all ones          [NUM_TILES-1:0] engine enables
0x020   COMMIT      RW    0                 write [0] = 1 commits the staging registers; read [0] = commit pending
0x024   STATUS      RO    0                 [0] commit pending, [1] core configured, [2] core out of reset
0x040   SEG_IN      RO    0                 segment starts accepted
0x044   SEG_OUT     RO    0                 segments delivered
0x048   SEG_DROP    RO    0                 segments dropped for want of a free engine
0x04C   SEG_ABORT   RO    0                 assigned segments that were broken
0x050   COLLISION   RO    0                 cycles with two or more engines valid
======  ==========  ====  ================  =============================================

INFO reads NUM_TILES in [3:0] and the metal revision in [15:12]. The metal
revision told apart release 1.3 from release 1.2, whose layouts differ only
in their metal masks. It reads 0 in release 1.2 and in speed grade 1500, and
1 in release 1.3 and in release 1.6 at 1.418 GHz, which is laid out again
and keeps release 1.3's value. INFO therefore reads 0x0000000C or
0x0000100C. No other register field differs between these releases.

The default levels are -27, -18, -9, 0, 9, 18 and 27 for levels 0 to 6. The
counters are 32 bits wide, wrap, and are cleared only by the core reset.
STATUS[1] and STATUS[2] are the core domain's state seen through synchronizers,
at most 3 apb_clk cycles late. SEG_OUT counts a segment when its fourth beat
leaves.

6 Configuration
===============

6.1 Commit
----------

The levels, the shift and the enables are staged in REF_LO, REF_HI, SHIFT and
ENABLE, which takes as many writes as needed. Writing COMMIT with bit 0 set
copies all of them together into a holding register and sends them to the core
domain. COMMIT[0] and STATUS[0] read 1 from the commit until the core has taken
the set and the transfer has ended. With both domains out of reset, COMMIT[0]
reads 0 again at most 6 apb_clk cycles after the commit write completes, and
at most 10 after apb_rst_n rises. Staging writes during that time change only
the staging registers.

COMMIT[0] and STATUS[0] also read 1 while a transfer that the block starts by
itself is due or under way: the defaults after an APB reset, and the set in use
sent again after a core reset (section 6.4). A commit written then completes
with apb_pslverr.

Every segment is decoded with exactly one committed set, and its engine is
chosen with the enables of that same set.

6.2 The first segment that a commit can reach
---------------------------------------------

Let t_w be the apb_clk rising edge at which the commit write completes
(apb_psel, apb_penable and apb_pready high). A segment whose first beat is
sampled at or after t_w uses the new set. A segment whose first beat is sampled
before t_w minus one apb_clk period uses the set that was in use before. A
segment in between uses one of the two, and once a segment has used the new set
every later segment does.

6.3 Commit while pending
------------------------

A commit written while one is pending completes with apb_pslverr and changes
nothing. The pending set is delivered as it was staged when it was committed.

6.4 After a reset
-----------------

After an APB reset the staging registers hold their defaults and the block
commits them by itself. Segments whose first beat is sampled more than 6
apb_clk cycles after apb_rst_n rises, while it has stayed high since, use the
defaults, and COMMIT reads pending
until that transfer has ended.

After a core reset the core domain asks the APB side for the set in use, and
the APB side sends the last committed set again, unchanged. The APB side sees
the request within 5 apb_clk cycles of core_rst_n falling, and from then on
COMMIT reads pending until the set has been sent. The sample port opens when
that set has arrived, at most 10 apb_clk cycles after core_rst_n rises when the
APB side is out of reset. A commit that was accepted before the APB side saw
the request, the one pending when the core reset came included, is the set
that is sent.

7 Status counters
=================

A read of SEG_IN, SEG_OUT, SEG_DROP, SEG_ABORT or COLLISION asks the core
domain for a snapshot. The snapshot takes all five counters in one core_clk
cycle, and the read returns the addressed one. An event in the cycle of the
snapshot is counted, and appears in the next snapshot, never lost. The counters
always satisfy SEG_IN = SEG_OUT + SEG_DROP + SEG_ABORT + segments in flight.

A counter read while the core domain is in reset completes after its one
wait state with apb_pslverr, without waiting for a snapshot. A read that a core reset overlaps returns either a
complete snapshot, taken in one cycle before or after the reset, or
apb_pslverr. It never returns a value that mixes two snapshots.

8 Resets
========

8.1 Lengths and release
-----------------------

Both resets are asynchronous and active low at the pins and are synchronized
inside. The following table gives each reset's minimum length and what its
release means.

==========  ===================  ======================================================
Reset       Minimum low time     Release
==========  ===================  ======================================================
core_rst_n  4 core_clk cycles    every core flop, top and engines alike, leaves reset in
                                 the same cycle, 5 core_clk cycles after the pin rises
apb_rst_n   4 apb_clk cycles     the register block acts from the third apb_clk rising
                                 edge after the pin rises, or the fourth where the rise
                                 meets its synchronizer's sampling window
==========  ===================  ======================================================

The minimum lengths are derived in the specification (section 6) from the
synchronizer, reset tree, clock gate and handshake depths. Either reset may be
asserted at any time, alone or with the other, from any state including a
random power-up state.

8.2 Core reset alone
--------------------

A core reset discards every segment in the core domain. The core domain enters
reset at the sixth or seventh core_clk rising edge after core_rst_n falls, the
synchronizer deciding which. At that edge llr_valid falls and stays low, so a
segment that was leaving may be cut short, and every counter clears. A segment
whose fourth beat was on llr_data before that edge was counted before the
clear. Every beat delivered before the edge is correct. The tags restart at 0,
and the sample port stays closed until the configuration has arrived (section
6.4). The APB side keeps running, and a counter read during the reset completes
with apb_pslverr.

8.3 APB reset alone
-------------------

An APB reset leaves the core domain running with the set in use. An access in
progress when the reset comes is abandoned, and apb_pready stays low while the
register block is in reset. An access begun in any cycle after apb_rst_n rises
completes normally, after the register block has left reset. The defaults are
then committed (section 6.4). A transfer already under way when an APB reset
comes (a commit, or the defaults of an earlier APB reset) may still complete
during it, and a COMMIT write abandoned at the reset may or may not reach the
core before the defaults.

8.4 Both resets
---------------

With both resets asserted together the block starts as from power-up. The
sample port opens once both domains are out of reset and the defaults have
arrived, at most 10 apb_clk cycles after the later of the two pins rises.

9 Scan
======

scan_en high shifts every chain and opens every clock gate. Chains 0 to 3 run
through the engines in series, from engine 0 to engine NUM_TILES-1, chain 4
holds the top's core_clk flops and chain 5 its apb_clk flops. In shift mode both
clocks run at 100 MHz. The chains are stitched in layout, so in the RTL
scan_out is not yet connected to them.

10 Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

==================================================  =======================================================
Case                                                Outcome
==================================================  =======================================================
commit while a commit is pending                    apb_pslverr, nothing changes (6.3)
staging write while a commit is pending             the staging register changes, the pending set does not
commit near a segment start                         old or new set, by the window of 6.2, never a mix
counter read while the core is in reset             apb_pslverr after the wait state, read data 0
counter read that a core reset overlaps             a complete snapshot or apb_pslverr (7)
counter incremented in the cycle of its snapshot    counted, seen by the next snapshot (7)
engine disabled with a segment in flight            the segment is delivered in full (4)
segment that finds no free engine                   dropped, tag consumed, SEG_DROP counts it (2.2)
early smp_start                                     open segment aborted, new segment starts (2.3)
missing smp_valid                                   open segment aborted, beats ignored until a start (2.3)
segment start while the port is closed              ignored whole (2.4)
two engines valid in one cycle                      ORed beat delivered, COLLISION counts it (3)
commit pending when a core reset comes              delivered after the reset (6.4)
commit during a core reset                          apb_pslverr once the APB side sees the reset (6.4)
access during an APB reset                          apb_pready low, completes after the reset (8.3)
==================================================  =======================================================

11 Engine tile beats
====================

The top drives the twelve engine tiles (bcjr_tile) through the tile pins
that the specification lists (Murdochite-BCJR specification, section 5). A
beat reaches a tile in two cycles. In cycle n the top drives the beat's
control, and in cycle n + 1 its data, as the following table gives. A tile
registers the control at its pins and writes the data straight into the
bank that the control names, so data on the pins in any other cycle is never
taken.

===========  =====  ======================================================
Pins         Cycle  Meaning
===========  =====  ======================================================
seg_sel      n      the beat of cycle n + 1 is for this tile
seg_beat     n      its index, 0 to 3
seg_abort    n      the open segment is broken (not qualified by seg_sel)
seg_data     n + 1  the beat's 16 samples
seg_tag      n + 1  the segment's tag, taken with beat 0
cfg_ref      n + 1  the reference levels, taken with beat 0
cfg_shift    n + 1  the branch metric shift, taken with beat 0
===========  =====  ======================================================

The top's distributor registers the control in the cycle after it takes the
beat from its input register and the data one cycle later, so the segment
latency at the block's ports is 92 cycles as before. The commit crossing
loads the levels and shift three cycles after the enables (two in release
1.1), so that a segment's levels still come from the set whose enables chose
its engine (section 6.1). Release 1.1 took control and data in the same
cycle, so its tile views do not fit a later top.
