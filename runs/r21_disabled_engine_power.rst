.. ---------------------------------------------------------------
.. r21_disabled_engine_power.rst  power of a disabled engine tile
.. ---------------------------------------------------------------

======================================
r21 Power of a disabled engine
======================================

1 Cause
=======

The 74 buffer clock gates of a tile hang on core_clk beside the engine
clock gate, so their clock pins and the tree to them toggle also in a
disabled engine (design review, finding R23). Sign-off counts the tile at
u_tile[0] on the workload test, where every engine is enabled, and the top
counts every tile at that figure. No sign-off run had measured a disabled
engine.

2 Method
========

The engines test opens with every engine disabled and 400 cycles of
full-rate samples, all dropped. It then runs 960 cycles with engine 5
disabled and 960 with engines 2, 5, 8 and 11 disabled. Sign-off takes the
tile's activity only from the instance that the tile's design file names,
u_tile[0], and that engine is enabled from 1125.2 ns through the 11-engine
and 8-engine phases. It is disabled from 286.2 ns to 1125.2 ns, which holds the
opening phase. Both figures therefore come from u_tile[0] on the same run
of the engines test, with the power window moved. The window bounds were
read from a simulation of the RTL with the testbench.

The following table gives the two windows.

=========  ==========================  ===================  ======
Run        Window                      u_tile[0]            Cycles
=========  ==========================  ===================  ======
enabled    1332.097 to 2008.897 ns     enabled, 11 engines  960
disabled   400.440 to 649.305 ns       disabled, all 12     353
=========  ==========================  ===================  ======

The enabled window is the test's own throughput window, in which u_tile[0]
takes 21 segments. The tile's pins see the same traffic in both windows,
because seg_data, seg_tag and seg_beat go to every tile in every cycle, and
only eng_en and seg_sel differ. The sign-off configuration of the engines
test restates the tile's own, because a file that included the tile's
configuration would set the workload twice. Two small files add the
windows. Both runs were made on the release 1.2 layout in build/tile, with
the tree of commit ca52fec and the three new configuration files.

.. code-block:: sh

   make power-disabled

which runs the following commands one after the other, then the breakdown
on each instance table.

.. code-block:: sh

   signoff run signoff/bcjr_tile_enabled.toml --only power -j 2 --out build/power_r23/enabled
   signoff run signoff/bcjr_tile_disabled.toml --only power -j 2 --out build/power_r23/disabled

Lines from the two reports:

.. code-block:: text

   PASS  power        3 of 3 items passed, 208 s
   figures: power_mw=5.9862
   PASS  power        3 of 3 items passed, 207 s
           note: activity is counted from 400.44 to 649.305 ns of the run's 7177.71
   figures: power_mw=0.99948

A second run of both gave instance tables equal byte for byte. Each run
peaked at 2.0 GB.

3 Results
=========

The figures of the two runs are given in the following table, at TT in mW.

===========  =======  ========
Figure       Enabled  Disabled
===========  =======  ========
internal     3.631    0.614
switching    2.326    0.346
leakage      0.029    0.040
total        5.986    0.999
clock        0.787    0.399
sequential   2.332    0.307
===========  =======  ========

A disabled engine draws 16.7% of an enabled one. Its leakage is 0.011 mW
higher, since leakage in the kit's Liberty depends on the state at which
the stopped nets rest.

The enabled engine draws 1.00 mW more than the tile's sign-off figure of
4.983 mW (run r19). That figure is taken over the whole workload run of
2,768 ns, of which 2,090 ns carry samples, while the 11-engine window holds
the engine at its steady load.

4 What a disabled engine still clocks
=====================================

In the disabled window the clock pins of all 77 clock gates toggle in every
cycle and no gate's output moves. These are the engine gate, the 74 buffer
gates (10 in the sample buffer, 31 in the forward-metric buffer, 33 in the
LLR buffer) and the LLR unit's two stage gates, which also hang on
core_clk. Of the tile's 153 clock buffers, 29 toggle: the tree from core_clk
to those gates, the pin registers enable_q and reset_n_q and the 12 spare
flops. The other 124 buffers and every other flop are still. The following
table sorts the disabled engine's power by cause, in mW.

=====================================  =====  ========  =========  =======  =====
Cells                                  Count  Internal  Switching  Leakage  Total
=====================================  =====  ========  =========  =======  =====
clock buffers from core_clk            29     0.148     0.187      0.000    0.335
clock gates, clock pins only           77     0.061     0.000      0.002    0.064
pin registers and spare flops          14     0.024     0.000      0.000    0.024
sample buffer flops, D pins only       872    0.272     0.000      0.000    0.272
repeaters of seg_data, seg_beat, tag   266    0.108     0.160      0.000    0.267
all other cells                        n/a    0.001     0.000      0.037    0.038
total                                         0.614     0.346      0.040    0.999
=====================================  =====  ========  =========  =======  =====

The sample buffer's flops draw internal power at their D pins, which the
pins feed without a register, while their clocks are stopped. This part and
the repeaters follow the sample stream and are not clock power. The clock
part, 0.40 mW, is what a gate behind the engine gate could remove.

5 Not run or weak
=================

The disabled figure is that of u_tile[0] with all twelve engines disabled,
not of engine 5 in the 11-engine window. A run on engine 5 would need a
second design file for the tile naming dut.u_tile[5], and was not made.
The pins of a disabled tile carry the same traffic in both cases. The
window holds 353 cycles of random samples. Only the power check was run,
at TT, without glitch power. The window bounds are fixed times, so a change
of the testbench that moves the engines test must be followed by new
bounds, which sign-off does not check. The block's power with engines
disabled is still not reported, because the top counts every tile at the
tile's own workload figure.
