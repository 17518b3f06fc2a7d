==============================
Release 1.1 power breakdown
==============================

1 Run
=====

The instance tables are those of the release 1.1 layout, a whole sign-off of
commit 154a199 (run r14). Both levels ended SIGNOFF PASS, and the power
check's figures are the same as in run r13 (10.734 mW for the tile and
134.67 mW for the block). Sign-off's power figures are at TT, with the
activity of the workload run on the final netlist and parasitics extracted
from the layout. The breakdown was made with the command below, which held
each level's table to the run's own power_mw less macro_power_mw.

.. code-block:: sh

   make power-breakdown POWER_TILE_RUN=/var/cache/bcjr/base_build/signoff/bcjr_tile \
       POWER_TOP_RUN=/var/cache/bcjr/base_build/signoff/bcjr_top

Both calls of the script exited 0, with every row's parts adding to its
total and the rows adding to the table's total. Lines from the two reports:

.. code-block:: text

   PASS  power        3 of 3 items passed, 341 s
   SIGNOFF PASS bcjr_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  power        4 of 4 items passed, 117 s
   SIGNOFF PASS bcjr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's table lists u_tile[0] to u_tile[11] as instances of bcjr_tile at
0 W. Sign-off adds each tile's 10.734 mW from the tile's own run to power_mw
as macro_power_mw (128.80 mW), so the top's table holds only the top's own
cells (5.862 mW).

2 Tile
======

The script's output for the tile is given below.

.. code-block:: text

   tile power from /var/cache/bcjr/base_build/signoff/bcjr_tile/power/instances.tsv, 26232 instances

   By unit
   unit                    cells   internal  switching    leakage      total   share
                                         mW         mW         mW         mW       %
   u_input                   152      0.338      0.081      0.000      0.419     3.9
   u_control                  63      0.155      0.020      0.001      0.175     1.6
   u_sample_buffer           872      1.370      0.003      0.000      1.373    12.8
   u_alpha_buffer           1116      1.767      0.006      0.000      1.774    16.5
   u_llr_buffer              409      0.722      0.005      0.003      0.729     6.8
   u_forward_branch           93      0.207      0.048      0.000      0.255     2.4
   u_backward_branch          93      0.208      0.041      0.000      0.250     2.3
   u_forward                  36      0.086      0.020      0.000      0.106     1.0
   u_backward                 36      0.084      0.025      0.000      0.110     1.0
   u_llr_unit                183      0.488      0.105      0.003      0.596     5.6
   u_clock_gate                1      0.007      0.005      0.000      0.012     0.1
   clock tree                105      0.791      1.382      0.000      2.173    20.2
   level's own registers       2      0.003      0.000      0.000      0.003     0.0
   repair cells             1253      0.216      0.273      0.005      0.493     4.6
   physical cells          11107      0.000      0.000      0.000      0.000     0.0
   logic, no unit name     10711      1.015      1.234      0.014      2.264    21.1
   unmatched                   0      0.000      0.000      0.000      0.000     0.0
   total                   26232      7.457      3.249      0.028     10.734   100.0

   By group
   group                              cells   internal  switching    leakage      total   share
                                                    mW         mW         mW         mW       %
   clock cells                          106      0.798      1.387      0.000      2.185    20.4
   registers, u_input                   152      0.338      0.081      0.000      0.419     3.9
   registers, u_control                  63      0.155      0.020      0.001      0.175     1.6
   registers, u_sample_buffer           872      1.370      0.003      0.000      1.373    12.8
   registers, u_alpha_buffer           1116      1.767      0.006      0.000      1.774    16.5
   registers, u_llr_buffer              409      0.722      0.005      0.003      0.729     6.8
   registers, u_forward_branch           93      0.207      0.048      0.000      0.255     2.4
   registers, u_backward_branch          93      0.208      0.041      0.000      0.250     2.3
   registers, u_forward                  36      0.086      0.020      0.000      0.106     1.0
   registers, u_backward                 36      0.084      0.025      0.000      0.110     1.0
   registers, u_llr_unit                183      0.488      0.105      0.003      0.596     5.6
   registers, level's own registers       2      0.003      0.000      0.000      0.003     0.0
   combinational cells                11964      1.231      1.507      0.019      2.757    25.7
   physical cells                     11107      0.000      0.000      0.000      0.000     0.0
   total                              26232      7.457      3.249      0.028     10.734   100.0
   leakage, all cells                 26232                            0.028      0.028     0.3

   Repair cells by source
   source                            cells   internal  switching    leakage      total   share
                                                   mW         mW         mW         mW       %
   port seg_data[*]                    297      0.146      0.048      0.000      0.194     1.8
   u_forward metric                     72      0.015      0.094      0.000      0.109     1.0
   logic, no unit name                 239      0.013      0.075      0.001      0.089     0.8
   repair gates                         42      0.011      0.013      0.000      0.025     0.2
   u_llr_buffer data_n_q               120      0.007      0.011      0.002      0.021     0.2
   after repair gates                   13      0.002      0.011      0.000      0.014     0.1
   u_llr_unit pair_min_high_q           20      0.005      0.003      0.000      0.007     0.1
   u_llr_unit pair_min_low_q            19      0.005      0.002      0.000      0.007     0.1
   port seg_beat[*]                      8      0.004      0.002      0.000      0.006     0.1
   u_control forward_index_q             5      0.002      0.003      0.000      0.005     0.0
   u_backward metric                     6      0.001      0.002      0.000      0.003     0.0
   u_backward_branch branch_metric       7      0.001      0.001      0.000      0.002     0.0
   other sources                       405      0.005      0.006      0.001      0.011     0.1
   total                              1253      0.216      0.273      0.005      0.493     4.6

   rows add up to the table's total of 10.734 mW
   total is +0.000% off the expected 10.734 mW

3 Top
=====

The script's output for the top is given below.

.. code-block:: text

   top power from /var/cache/bcjr/base_build/signoff/bcjr_top/power/instances.tsv, 213272 instances

   By unit
   unit                    cells   internal  switching    leakage      total   share
                                         mW         mW         mW         mW       %
   u_input_stage              98      0.260      0.026      0.000      0.287     4.9
   u_distributor             217      0.525      0.058      0.002      0.586    10.0
   u_collector               359      0.287      0.067      0.003      0.357     6.1
   u_apb_regs                 90      0.011      0.000      0.000      0.011     0.2
   u_status_counters         160      0.275      0.001      0.000      0.275     4.7
   u_commit_cdc              125      0.119      0.000      0.000      0.119     2.0
   u_snapshot_cdc            173      0.283      0.000      0.000      0.284     4.8
   u_core_reset_tree          17      0.031      0.000      0.000      0.031     0.5
   reset synchronizers         2      0.000      0.000      0.000      0.000     0.0
   u_tile[*]                  12      0.000      0.000      0.000      0.000     0.0
   clock tree                 74      0.487      0.590      0.000      1.077    18.4
   level's own registers       0      0.000      0.000      0.000      0.000     0.0
   repair cells             2836      0.930      1.650      0.022      2.602    44.4
   physical cells         206818      0.000      0.000      0.000      0.000     0.0
   logic, no unit name      2291      0.075      0.156      0.002      0.232     4.0
   unmatched                   0      0.000      0.000      0.000      0.000     0.0
   total                  213272      3.283      2.549      0.031      5.862   100.0

   By group
   group                            cells   internal  switching    leakage      total   share
                                                  mW         mW         mW         mW       %
   clock cells                         74      0.487      0.590      0.000      1.077    18.4
   hardened tiles                      12      0.000      0.000      0.000      0.000     0.0
   registers, u_input_stage            98      0.260      0.026      0.000      0.287     4.9
   registers, u_distributor           217      0.525      0.058      0.002      0.586    10.0
   registers, u_collector              92      0.218      0.019      0.000      0.238     4.1
   registers, u_apb_regs               90      0.011      0.000      0.000      0.011     0.2
   registers, u_status_counters       160      0.275      0.001      0.000      0.275     4.7
   registers, u_commit_cdc            125      0.119      0.000      0.000      0.119     2.0
   registers, u_snapshot_cdc          173      0.283      0.000      0.000      0.284     4.8
   registers, u_core_reset_tree        17      0.031      0.000      0.000      0.031     0.5
   registers, reset synchronizers       2      0.000      0.000      0.000      0.000     0.0
   combinational cells               5394      1.074      1.854      0.027      2.954    50.4
   physical cells                  206818      0.000      0.000      0.000      0.000     0.0
   total                           213272      3.283      2.549      0.031      5.862   100.0
   leakage, all cells              213272                            0.031      0.031     0.5

   Repair cells by source
   source                      cells   internal  switching    leakage      total   share
                                             mW         mW         mW         mW       %
   u_distributor seg_data        558      0.438      1.157      0.006      1.601    27.3
   port smp_data[*]              438      0.237      0.065      0.000      0.302     5.1
   u_collector logic             171      0.053      0.119      0.002      0.174     3.0
   u_collector llr_data          168      0.047      0.122      0.000      0.169     2.9
   after repair gates            174      0.047      0.077      0.001      0.126     2.1
   repair gates                  219      0.042      0.041      0.002      0.085     1.5
   logic, no unit name           232      0.040      0.021      0.000      0.060     1.0
   u_distributor seg_beat         12      0.014      0.027      0.000      0.041     0.7
   u_distributor seg_tag          50      0.003      0.010      0.001      0.014     0.2
   u_commit_cdc cfg_ref          253      0.000      0.000      0.006      0.006     0.1
   u_distributor start_event       4      0.002      0.003      0.000      0.004     0.1
   u_tile[*] llr_data             24      0.001      0.002      0.000      0.003     0.1
   other sources                 533      0.006      0.007      0.002      0.016     0.3
   total                        2836      0.930      1.650      0.022      2.602    44.4

   hardened tiles: 12 instances of bcjr_tile at 0.000 mW in this table
   rows add up to the table's total of 5.862 mW
   total is -0.000% off the expected 5.862 mW

4 Agreement with sign-off
=========================

The group sums of the script are compared with the figures in each run's
report.json in the following table.

=======================  =============  =============  =============  =============
Figure                   Tile, report   Tile, script   Top, report    Top, script
=======================  =============  =============  =============  =============
power                    10.734 mW      10.734 mW      5.862 mW (1)   5.862 mW
internal                 7.457 mW       7.457 mW       3.283 mW       3.283 mW
switching                3.249 mW       3.249 mW       2.549 mW       2.549 mW
leakage                  0.028 mW       0.028 mW       0.031 mW       0.031 mW
clock                    2.185 mW       2.185 mW       1.077 mW       1.077 mW
sequential               5.792 mW       5.792 mW (2)   1.831 mW       1.831 mW (2)
combinational            2.757 mW       2.757 mW       2.954 mW       2.954 mW
=======================  =============  =============  =============  =============

(1) power_mw of 134.666 mW less macro_power_mw of 128.804 mW. (2) The sum
of the register rows.

The clock cells are found by name, as clock gates (ICG) and the buffers
that the tree builder and the top's trunk script placed (names starting
clkbuf and clktrunk). A walk of each layout's nets from core_clk (and at the top also
apb_clk) through buffers, inverters and clock gates reached the same cells,
106 in the tile and 74 at the top. The 74 are the 65 core_clk and 9 apb_clk
cells of run r13. The cell's library name alone would have counted
rebuffer433 in the tile, a CKINVDCx20 on a data net.

5 Where the power goes
======================

The twelve tiles draw 128.80 mW of the block's 134.67 mW (95.6%), so the
tile sets the block's power. In the tile, 7.457 of the 10.734 mW are
internal power, 3.249 mW switching and 0.028 mW leakage. The registers draw
5.792 mW, nearly all of it internal power, and their switching power is
small (0.006 mW in the forward-metric buffer), so the clock rather than the
data sets it. The forward-metric buffer (1,116 flops) draws 1.774 mW, the
sample double buffer (872 flops) 1.373 mW, the LLR reversal buffer with its
output register (409 flops, of which 320 hold the pairs and 89 are the
output's data, tag and valid) 0.729 mW, and the input register (152 flops)
0.419 mW. These four groups draw 4.295 mW per tile, 40% of it, or 51.5 mW
across the block. The clock cells draw 2.185 mW, of which 2.173 mW is the
tree of 105 BUFx12, BUFx8 and BUFx4 cells and 0.012 mW the engine gate.

Synthesis flattened the tile, so 10,711 combinational cells (2.264 mW) keep
no unit in their names and stand in their own row. The register rows are
exact by unit, but the logic of the branch metric units, the recursions and
the LLR unit is not split among them.

At the top, 2.602 of the 5.862 mW are repair cells. The repeater trees of
the distributor's 96-bit seg_data register, which drives all twelve tiles,
take 558 cells and 1.601 mW, and the input buffers of smp_data another 438
cells and 0.302 mW. With the input stage's and the distributor's registers
(0.287 and 0.586 mW) the sample path draws 2.78 mW, 47% of the top's own
power. In each tile the seg_data input buffers take 297 cells and 0.194 mW
more (2.33 mW across the block). The clock cells draw 1.077 mW, the
collector 0.357 mW and the two crossings 0.403 mW.

These figures agree with those quoted for release 1.1 to their rounding:
10.73 mW for the tile (internal 7.46, switching 3.25, leakage 0.03), 1.77,
1.37, 0.73 and 0.42 mW for the four register groups, 2.19 mW for the tile's
clock cells and about 5.9 mW for the top. One name differs. The 152 pin
registers quoted there are the registers of u_input in this layout, where
the input register still holds the beat's data, tag, levels and shift. Only
reset_n_q and enable_q, 3 uW together, are registers of the tile itself.

6 Not checked
=============

The activity is from the workload run without cell delays, so glitch power
is left out, as sign-off notes. The breakdown was not repeated at another
corner or workload. The split of the tile's flattened logic by unit was not
attempted. A repair cell is credited to the driver at the root of its
buffer tree, walked through buffers and inverters in the layout's nets.

7 Release 1.2
=============

The same breakdown was made of release 1.2's build, the whole sign-off of a
clean clone of commit e55ad06 (run r17), whose power figures equal those of
run r16. Both calls exited 0, each table within 0.000% of its run's power.

.. code-block:: sh

   make power-breakdown POWER_TILE_RUN=/work/release/build/signoff/bcjr_tile \
       POWER_TOP_RUN=/work/release/build/signoff/bcjr_top

The parts of the tile and of the block are given against release 1.1 in the
following table, in mW, with the changes that moved them (Murdochite-BCJR
specification, section 11).

=========================================  ===========  ===========  ======================================
Part                                       r14 (1.1)    r17 (1.2)    Change
=========================================  ===========  ===========  ======================================
forward-metric buffer, with its gates      1.774        0.296        a gate an entry
sample double buffer, with its gates       1.373        0.300        a gate a beat and a header
LLR reversal buffer and output register    0.729        0.132        a gate a pair and one for the output
input register (u_input)                   0.419        0.010        148 data pin registers removed
LLR unit                                   0.596        0.393        stages gated while the lane is idle
branch metric units, recursions, control   0.896        0.939        none
tile clock tree (buffers)                  2.173        0.629        most sinks behind gates
repair cells                               0.493        0.451        none
logic with no unit name                    2.264        1.777        no hold multiplexers
spare cells                                n/a          0.020        added
tile                                       10.734       4.972        -53.7%
tile registers                             5.792        2.012
tile clock cells, gates included           2.185        0.731
tile combinational cells                   2.757        2.229
top's own cells                            5.862        6.422        one more data register, spares
top clock cells                            1.077        1.199
distributor seg_data repeaters             1.601        1.782
block (sign-off power_mw)                  134.67       66.09        -50.9%
=========================================  ===========  ===========  ======================================

The buffers now draw 0.74 mW of the 4.30 mW that they and the input
register drew, mostly internal power at the D pins of flops whose clock is
stopped, since the write data (the forward state register's output and
the tile's sample pins) still reaches every entry in every cycle. The tile's
tree fell by 1.54 mW, because 2,580 of its 2,912 flops now hang behind
gates that open in at most 32 cycles of 48, and the trees behind a closed
gate do not toggle. The logic with no unit name lost 0.49 mW,
most of it the hold multiplexers. The top's own power rose by 0.56 mW, of
which 0.30 mW is the distributor's added data and tag register and 0.18 mW
the repeaters behind it, driven by that register instead of the one before.

The tile's output follows.

.. code-block:: text

   tile power from /work/release/build/signoff/bcjr_tile/power/instances.tsv, 36132 instances

   By unit
   unit                    cells   internal  switching    leakage      total   share
                                         mW         mW         mW         mW       %
   u_input                     4      0.009      0.001      0.000      0.010     0.2
   u_control                  68      0.157      0.018      0.001      0.176     3.5
   u_sample_buffer           882      0.296      0.003      0.001      0.300     6.0
   u_alpha_buffer           1147      0.289      0.006      0.002      0.296     6.0
   u_llr_buffer              442      0.121      0.007      0.004      0.132     2.6
   u_forward_branch           93      0.213      0.051      0.000      0.265     5.3
   u_backward_branch          93      0.215      0.044      0.001      0.259     5.2
   u_forward                  36      0.089      0.028      0.000      0.118     2.4
   u_backward                 36      0.093      0.027      0.001      0.121     2.4
   u_llr_unit                185      0.300      0.089      0.004      0.393     7.9
   u_clock_gate                1      0.007      0.015      0.000      0.022     0.4
   clock tree                147      0.252      0.376      0.001      0.629    12.7
   level's own registers       2      0.003      0.000      0.000      0.003     0.1
   spare cells               132      0.020      0.000      0.000      0.020     0.4
   repair cells             1072      0.133      0.315      0.004      0.451     9.1
   physical cells          25502      0.000      0.000      0.000      0.000     0.0
   logic, no unit name      6290      0.855      0.908      0.014      1.777    35.7
   unmatched                   0      0.000      0.000      0.000      0.000     0.0
   total                   36132      3.053      1.887      0.032      4.972   100.0

   By group
   group                              cells   internal  switching    leakage      total   share
                                                    mW         mW         mW         mW       %
   clock cells                          224      0.328      0.400      0.003      0.731    14.7
   registers, u_input                     4      0.009      0.001      0.000      0.010     0.2
   registers, u_control                  68      0.157      0.018      0.001      0.176     3.5
   registers, u_sample_buffer           872      0.287      0.003      0.000      0.290     5.8
   registers, u_alpha_buffer           1116      0.257      0.004      0.000      0.261     5.3
   registers, u_llr_buffer              409      0.098      0.004      0.003      0.105     2.1
   registers, u_forward_branch           93      0.213      0.051      0.000      0.265     5.3
   registers, u_backward_branch          93      0.215      0.044      0.001      0.259     5.2
   registers, u_forward                  36      0.089      0.028      0.000      0.118     2.4
   registers, u_backward                 36      0.093      0.027      0.001      0.121     2.4
   registers, u_llr_unit                183      0.295      0.085      0.004      0.384     7.7
   registers, level's own registers       2      0.003      0.000      0.000      0.003     0.1
   registers, spare cells                12      0.020      0.000      0.000      0.020     0.4
   combinational cells                 7482      0.988      1.223      0.018      2.229    44.8
   physical cells                     25502      0.000      0.000      0.000      0.000     0.0
   total                              36132      3.053      1.887      0.032      4.972   100.0
   leakage, all cells                 36132                            0.032      0.032     0.6

   Repair cells by source
   source                            cells   internal  switching    leakage      total   share
                                                   mW         mW         mW         mW       %
   port seg_data[*]                    195      0.087      0.156      0.000      0.243     4.9
   u_forward metric                     59      0.012      0.089      0.000      0.100     2.0
   logic, no unit name                  83      0.012      0.042      0.001      0.055     1.1
   u_llr_buffer data_n_q               114      0.006      0.011      0.002      0.019     0.4
   u_control backward_index_q            4      0.002      0.006      0.000      0.007     0.1
   port seg_beat[*]                      6      0.004      0.001      0.000      0.005     0.1
   u_backward metric                     6      0.001      0.003      0.000      0.004     0.1
   u_llr_unit pair_min_high_q           11      0.002      0.001      0.000      0.003     0.1
   u_control forward_index_q             2      0.001      0.002      0.000      0.002     0.0
   u_llr_unit pair_min_low_q            10      0.002      0.001      0.000      0.002     0.0
   u_backward_branch branch_metric       6      0.001      0.001      0.000      0.002     0.0
   u_alpha_buffer g_entry.entry_q      236      0.001      0.000      0.000      0.002     0.0
   other sources                       340      0.003      0.004      0.001      0.008     0.2
   total                              1072      0.133      0.315      0.004      0.451     9.1

   rows add up to the table's total of 4.972 mW
   total is +0.000% off the expected 4.972 mW

The top's output follows.

.. code-block:: text

   top power from /work/release/build/signoff/bcjr_top/power/instances.tsv, 210541 instances

   By unit
   unit                    cells   internal  switching    leakage      total   share
                                         mW         mW         mW         mW       %
   u_input_stage              98      0.260      0.029      0.000      0.289     4.5
   u_distributor             321      0.797      0.087      0.001      0.885    13.8
   u_collector               253      0.255      0.083      0.002      0.339     5.3
   u_apb_regs                 90      0.013      0.000      0.000      0.013     0.2
   u_status_counters         160      0.274      0.001      0.000      0.275     4.3
   u_commit_cdc              126      0.125      0.000      0.000      0.125     1.9
   u_snapshot_cdc            173      0.284      0.000      0.000      0.284     4.4
   u_core_reset_tree          17      0.031      0.000      0.000      0.031     0.5
   reset synchronizers         2      0.000      0.000      0.000      0.000     0.0
   u_tile[*]                  12      0.000      0.000      0.000      0.000     0.0
   clock tree                 78      0.523      0.676      0.000      1.199    18.7
   level's own registers       0      0.000      0.000      0.000      0.000     0.0
   spare cells                63      0.015      0.000      0.000      0.015     0.2
   repair cells             2748      1.026      1.703      0.012      2.741    42.7
   physical cells         204020      0.000      0.000      0.000      0.000     0.0
   logic, no unit name      2380      0.071      0.151      0.002      0.225     3.5
   unmatched                   0      0.000      0.000      0.000      0.000     0.0
   total                  210541      3.674      2.728      0.019      6.422   100.0

   By group
   group                            cells   internal  switching    leakage      total   share
                                                  mW         mW         mW         mW       %
   clock cells                         78      0.523      0.676      0.000      1.199    18.7
   hardened tiles                      12      0.000      0.000      0.000      0.000     0.0
   registers, u_input_stage            98      0.260      0.029      0.000      0.289     4.5
   registers, u_distributor           321      0.797      0.087      0.001      0.885    13.8
   registers, u_collector              92      0.218      0.020      0.000      0.239     3.7
   registers, u_apb_regs               90      0.013      0.000      0.000      0.013     0.2
   registers, u_status_counters       160      0.274      0.001      0.000      0.275     4.3
   registers, u_commit_cdc            126      0.125      0.000      0.000      0.125     1.9
   registers, u_snapshot_cdc          173      0.284      0.000      0.000      0.284     4.4
   registers, u_core_reset_tree        17      0.031      0.000      0.000      0.031     0.5
   registers, reset synchronizers       2      0.000      0.000      0.000      0.000     0.0
   registers, spare cells               9      0.015      0.000      0.000      0.015     0.2
   combinational cells               5343      1.133      1.916      0.017      3.066    47.7
   physical cells                  204020      0.000      0.000      0.000      0.000     0.0
   total                           210541      3.674      2.728      0.019      6.422   100.0
   leakage, all cells              210541                            0.019      0.019     0.3

   Repair cells by source
   source                      cells   internal  switching    leakage      total   share
                                             mW         mW         mW         mW       %
   u_distributor seg_data        528      0.555      1.222      0.005      1.782    27.7
   port smp_data[*]              383      0.189      0.061      0.000      0.250     3.9
   repair gates                  365      0.084      0.126      0.003      0.212     3.3
   u_collector llr_data          167      0.046      0.123      0.000      0.169     2.6
   after repair gates            183      0.072      0.076      0.001      0.149     2.3
   u_distributor seg_beat         13      0.022      0.031      0.000      0.053     0.8
   logic, no unit name           168      0.028      0.024      0.000      0.053     0.8
   u_collector logic              40      0.010      0.015      0.000      0.025     0.4
   u_distributor seg_tag          50      0.005      0.011      0.000      0.016     0.3
   u_input_stage stage_data       13      0.005      0.002      0.000      0.006     0.1
   u_distributor beat_data        11      0.004      0.001      0.000      0.005     0.1
   u_distributor start_event       3      0.001      0.003      0.000      0.004     0.1
   other sources                 824      0.005      0.008      0.004      0.016     0.3
   total                        2748      1.026      1.703      0.012      2.741    42.7

   hardened tiles: 12 instances of bcjr_tile at 0.000 mW in this table
   rows add up to the table's total of 6.422 mW
   total is +0.000% off the expected 6.422 mW

8 Release 1.2 in its own outline
================================

The breakdown was made again of run r19, the whole sign-off of a clean
clone of commit 9caffb6 in release 1.2's smaller outline. Both calls exited
0, each table within 0.000% of its run's power.

.. code-block:: sh

   make power-breakdown

The parts that moved are given against run r17 in the following table, in
mW.

=========================================  ===========  ===========
Part                                       r17          r19
=========================================  ===========  ===========
forward-metric buffer, with its gates      0.296        0.294
sample double buffer, with its gates       0.300        0.300
LLR reversal buffer and output register    0.132        0.132
LLR unit                                   0.393        0.382
tile clock tree (buffers)                  0.629        0.652
repair cells                               0.451        0.461
logic with no unit name                    1.777        1.783
tile                                       4.972        4.983
tile clock cells, gates included           0.731        0.752
top's own cells                            6.422        6.060
top clock cells                            1.199        1.164
distributor seg_data repeaters             1.782        1.514
block (sign-off power_mw)                  66.09        65.85
=========================================  ===========  ===========

The tile drew 0.011 mW more, most of it in its tree, which is one level
deeper in the smaller tile (153 buffers, where r17's had 147). The top drew
0.36 mW less, 0.27 mW of it in the sample broadcast's repeaters along a
street 18.1 um shorter.

9 Enabled and disabled engine
=============================

The tile was measured on the engines test of the testbench, in run r21,
once in the 11-engine throughput window with u_tile[0] enabled (1332.097 to
2008.897 ns) and once in the test's opening, with every engine disabled
(400.440 to 649.305 ns). Both sign-off runs passed the power check, and
both calls of the script exited 0, each table within 0.000% of its run's
power.

.. code-block:: sh

   make power-disabled

The power of each unit is given in the following table, in mW at TT.

=====================  =======  ========
Unit                   Enabled  Disabled
=====================  =======  ========
u_input                0.011    0.001
u_control              0.197    0.001
u_sample_buffer        0.306    0.281
u_alpha_buffer         0.378    0.029
u_llr_buffer           0.159    0.026
u_forward_branch       0.292    0.000
u_backward_branch      0.286    0.000
u_forward              0.137    0.001
u_backward             0.131    0.001
u_llr_unit             0.494    0.005
u_clock_gate           0.022    0.002
clock tree             0.681    0.335
level's own registers  0.003    0.003
spare cells            0.020    0.020
repair cells           0.523    0.271
logic, no unit name    2.345    0.022
internal               3.631    0.614
switching              2.326    0.346
leakage                0.029    0.040
total                  5.986    0.999
=====================  =======  ========

A disabled engine keeps 29 of the 153 clock buffers and the clock pins of
all 77 clock gates toggling, 0.40 mW together. The sample buffer's stopped
flops and the seg_data repeaters still follow the sample stream, 0.54 mW.
The enabled engine's 5.986 mW is at its steady load, while the tile's
sign-off figure of 4.983 mW is taken over the whole workload run. The
disabled engine's output follows.

.. code-block:: text

   tile power from /work/main/build/power_r23/disabled/power/instances.tsv, 23422 instances

   By unit
   unit                    cells   internal  switching    leakage      total   share
                                         mW         mW         mW         mW       %
   u_input                     4      0.001      0.000      0.000      0.001     0.1
   u_control                  68      0.000      0.000      0.001      0.001     0.1
   u_sample_buffer           882      0.281      0.000      0.001      0.281    28.1
   u_alpha_buffer           1147      0.027      0.000      0.001      0.029     2.9
   u_llr_buffer              442      0.022      0.000      0.004      0.026     2.6
   u_forward_branch           93      0.000      0.000      0.000      0.000     0.0
   u_backward_branch          93      0.000      0.000      0.000      0.000     0.0
   u_forward                  36      0.000      0.000      0.001      0.001     0.1
   u_backward                 36      0.000      0.000      0.001      0.001     0.1
   u_llr_unit                185      0.001      0.000      0.004      0.005     0.5
   u_clock_gate                1      0.002      0.000      0.000      0.002     0.2
   clock tree                153      0.148      0.187      0.001      0.335    33.6
   level's own registers       2      0.003      0.000      0.000      0.003     0.3
   spare cells               132      0.020      0.000      0.000      0.020     2.0
   repair cells             1084      0.108      0.160      0.004      0.271    27.1
   physical cells          12773      0.000      0.000      0.000      0.000     0.0
   logic, no unit name      6291      0.000      0.000      0.022      0.022     2.2
   unmatched                   0      0.000      0.000      0.000      0.000     0.0
   total                   23422      0.614      0.346      0.040      0.999   100.0

   By group
   group                              cells   internal  switching    leakage      total   share
                                                    mW         mW         mW         mW       %
   clock cells                          230      0.209      0.187      0.003      0.399    39.9
   registers, u_input                     4      0.001      0.000      0.000      0.001     0.1
   registers, u_control                  68      0.000      0.000      0.001      0.001     0.1
   registers, u_sample_buffer           872      0.272      0.000      0.000      0.272    27.2
   registers, u_alpha_buffer           1116      0.000      0.000      0.000      0.000     0.0
   registers, u_llr_buffer              409      0.000      0.000      0.003      0.003     0.3
   registers, u_forward_branch           93      0.000      0.000      0.000      0.000     0.0
   registers, u_backward_branch          93      0.000      0.000      0.000      0.000     0.0
   registers, u_forward                  36      0.000      0.000      0.001      0.001     0.1
   registers, u_backward                 36      0.000      0.000      0.001      0.001     0.1
   registers, u_llr_unit                183      0.000      0.000      0.004      0.004     0.4
   registers, level's own registers       2      0.003      0.000      0.000      0.003     0.3
   registers, spare cells                12      0.020      0.000      0.000      0.020     2.0
   combinational cells                 7495      0.108      0.160      0.026      0.293    29.3
   physical cells                     12773      0.000      0.000      0.000      0.000     0.0
   total                              23422      0.614      0.346      0.040      0.999   100.0
   leakage, all cells                 23422                            0.040      0.040     4.0

   Repair cells by source
   source                             cells   internal  switching    leakage      total   share
                                                    mW         mW         mW         mW       %
   port seg_data[*]                     236      0.102      0.157      0.000      0.259    26.0
   port seg_beat[*]                       6      0.005      0.002      0.000      0.006     0.6
   port seg_tag[*]                       24      0.001      0.001      0.000      0.002     0.2
   u_llr_buffer data_n_q                128      0.000      0.000      0.002      0.002     0.2
   logic, no unit name                   67      0.000      0.000      0.001      0.001     0.1
   u_llr_buffer tag_n_q                  14      0.000      0.000      0.000      0.000     0.0
   u_forward metric                      59      0.000      0.000      0.000      0.000     0.0
   u_llr_buffer g_pair.pair_value_q      27      0.000      0.000      0.000      0.000     0.0
   u_llr_buffer valid_n_q                 2      0.000      0.000      0.000      0.000     0.0
   port scan_en                         135      0.000      0.000      0.000      0.000     0.0
   u_control forward_index_q              6      0.000      0.000      0.000      0.000     0.0
   u_alpha_buffer g_entry.entry_q       176      0.000      0.000      0.000      0.000     0.0
   other sources                        204      0.000      0.000      0.000      0.000     0.0
   total                               1084      0.108      0.160      0.004      0.271    27.1

   rows add up to the table's total of 0.999 mW
   total is +0.000% off the expected 0.999 mW
