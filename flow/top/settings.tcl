# ---------------------------------------------------------------
# settings.tcl  control top layout settings by stage
# ---------------------------------------------------------------

set design_top        bcjr_top
set tile_master       bcjr_tile

# ===============================================================
# Floorplan
# ===============================================================

# Six tiles abut in each row, and the 40 um keep-out at the east end of
# the north row sets the rows 40 um apart in x, so the width is six tiles
# and the corner width. The corner width is 40 um rounded up to 0.432 um,
# the common multiple of the site and of the M3 and M5 pitches, because
# the south row is placed from the east edge and its pins must land on
# the tracks. The height is two tiles and the 12 um street. With the tile
# of 38.448 x 62.1 um that gives 270.864 x 136.2 um (1.99:1). The flat
# utilization, the cells of the twelve tiles and of the top over the core
# less the keep-out (35,145 um2), is then 68% at 23,900 um2 of cells. A
# new tile abstract moves these figures.
#                     width     height
set die_size          {270.864  136.2}
set keepout_size      {40.0     40.0}
set corner_width      40.176
set tiles_per_row     6
set street_height     12.0

# Rows stay 1 um clear of a tile's side and 0.3 um clear of its street
# edge, which leaves 43 rows in the street.
#                     x         y
set row_halo          {1.0      0.3}
set tap_distance      25

# Pins
# The samples enter at the west end of the street and the LLRs leave at
# the east end, under the keep-out. APB, resets, scan and apb_clk share
# the south edge of the control corner, 97 pins in 40 um.
#                     edge      layer     ports
set pin_sides {
                      {west     M4        {smp_*}}
                      {east     M4        {llr_*}}
                      {south    M5        {apb_* core_rst_n scan_*}}
}
set pin_min_distance  2
set pin_corner_space  1.0

# core_clk rises on M7 over a south-row tile at the middle of the south
# edge. M7 takes widths of 0.032 um and 0.16 um, nothing between.
#                     layer     width     length
set clock_pin         {M7       0.032     0.4}

# Placement regions
# Registers carry their module's instance name, which picks them for the
# control corner. The rest of the corner's logic follows them there.
set control_modules {
                      u_apb_regs
                      u_apb_reset_sync
                      u_commit_cdc
                      u_snapshot_cdc
                      u_status_counters
                      u_core_reset_tree/u_sync
}

#                     signal    clock
set routing_layers    {M2-M7    M4-M7}

# ===============================================================
# Power grid
# ===============================================================

# Straps
# At about 2 W/mm2 and 0.7 V the block draws 120 mA a rail. M8 and M9
# carry it from the bumps. 0.544 um on M7 and 1.6 um on M8 and M9 held
# 1.3% of drop at 1.6 W/mm2 with each rail's bumps 50 um apart. Here the
# power is 1.25 times and the bump distance (56.6 um) 1.28 times larger,
# about 2.1% at the same widths, so M8 and M9 are widened by a quarter to
# 2.0 um for the top's share of 2.5%. A pitch of 8 um puts two straps of
# each rail under every 16 um bump pad. Offsets place the centre of each
# VDD strap, with the VSS strap a pair offset further on. The M7 pattern
# is centred on the core_clk pin instead.
set rail_width        0.018
#                     layer     width     pitch     pair      offset
set m7_straps         {M7       0.544     10.8      5.4       clock}
set m8_straps         {M8       2.0       8.0       4.0       1.0}
set m9_straps         {M9       2.0       8.0       4.0       1.0}

# M6 over the tiles
# The 151 broadcast nets need 151 M6 tracks (0.064 um). The street holds
# 187, but at each M7 strap the via stacks of its M7 feed cut about half
# of them, since each landing (0.054 um and its spacing) sits on every
# 0.27 um rail. A band of 6 um (93 tracks) along each row's street edge is
# kept clear of M6 straps, so the broadcast can spread over about 280
# tracks that run the whole street.
set m6_straps         {M6       0.288     5.4       0.384}
set street_band       6.0

# The tiles' pin sites in the band take narrower pairs, which leave the
# broadcast more of the band's tracks.
#                     width     pair
set m6_band_straps    {0.16      0.288}

# Via arrays
# The deck wants 45 nm between V6 cuts, where the technology LEF allows
# 34, and M8 to M9 arrays on the default pitch fail the GDS check.
set m2_m7_cut_pitch   0.078
set m6_m7_cut_pitch   {0.34 0.08}
set m8_m9_cut_pitch   0.114

# pdngen keeps its straps only the minimum space from the keep-out, while
# the ends of the 2 um M8 and M9 straps need 1 um. A copy of the keep-out
# 1 um wider on those layers stands while the grid is built.
set wide_layers       {M8 M9}
set wide_halo         1.0
set wide_spacing      1.0

# Bumps (bump_sources.tcl)
set bump_pitch        40.0
set bump_pad          16.0
set bump_feed_step    4.0
set strap_end_margin  0.27

# ===============================================================
# Scan
# ===============================================================

set scan_enable_port  scan_en

#                     flop                    scan flop
set scan_twins {
                      {{^DFFHQN(x[1-3])_}     {SDFH\1_}}
}

# Chains 0 to 3 run through the tiles in u_tile order and are wired in
# the netlist, so the layout stitches only the top's own flops.
#                     input         output        clock
set scan_chains {
                      {scan_in[4]   scan_out[4]   core_clk}
                      {scan_in[5]   scan_out[5]   apb_clk}
}
set scan_tile_chains  {0 1 2 3}
set scan_column_width 3.0

# Each synchronizer's first stage is followed by its second on the chain.
set scan_first_stages *first_stage*

# ===============================================================
# Placement
# ===============================================================

# The LLR collector is rebuilt as a chain of these OR gates, joining each
# tile pair in the order of the street.
#                     two inputs              three inputs
set collector_cells   {OR2x2_ASAP7_75t_R      OR3x1_ASAP7_75t_R}

# The top's cells fill about 7% of the area that the tiles and the
# keep-out leave, so the target density only limits local crowding at
# the tile pins.
set place_density     0.55

# On the grade's tile views of 25 fF outputs the top's placement left 7
# gcell edges one track over in the street's pin rows, where the ends of
# tiles 1 and 2 above and 11 and 10 below meet within 1.7 um (x 77 to 106
# um), and holding back fewer tracks still left 4 (run r29's working
# builds). The grade spreads the street's cells to 0.50 there: at 0.45 the
# hold repair left 2 edges over at the same place, at 0.50 none.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) == 666} {
  set place_density   0.50
}

# Legalization moves a cell at most 20 um along its row and 5 um across,
# unless no legal site lies nearer.
set max_displacement  {20 5}

# ===============================================================
# Spare cells
# ===============================================================

# Spares for metal-only changes, placed once the scan chains are stitched.
# The grid is laid over each block of rows, so the street takes 6 groups
# along its middle, the control corner 2 and the east end 1. That is 54
# spares, about 1% of the top's own cells. The 12 inputs of a group share
# one tie cell. Groups in a fence join it.
#                     cell                    per group
set spare_mix {
                      {NAND2x1_ASAP7_75t_L    1}
                      {NOR2x1_ASAP7_75t_L     1}
                      {INVx1_ASAP7_75t_L      1}
                      {AO22x1_ASAP7_75t_L     1}
                      {XOR2x1_ASAP7_75t_L     1}
                      {DFFHQNx1_ASAP7_75t_L   1}
}
set spare_tie_cell    TIELOx1_ASAP7_75t_L
set spare_tie_loads   12
set spare_clock_port  core_clk
#                     x         y
set spare_pitch       {48.0     33.0}

# ===============================================================
# Clock tree
# ===============================================================

# The street's tree runs on M5 to M7 at about 19 ohm/um, where the platform
# estimates clock wires at 51, so clock wires are estimated as M5.
set clock_wire_layer  M5
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer   BUFx12_ASAP7_75t_L
set cts_dont_use      {*_ASAP7_75t_SL *_ASAP7_75t_R}

# The tree builder's default clusters came out at three or four registers
# a leaf (run r07). Leaves of up to 24 registers within 30 um cut the
# insertion at SS from 361 to 309 ps (run r08). With the trunks, leaves of
# 32 leave the street's west end one track less crowded, where 24 left one
# or two global-route edges over (run r12).
set cts_cluster_size     32
set cts_cluster_diameter 30

# Trunks of the top's registers, one for each region, from the clock net
# at the street's middle to the region's tap (specification, section 7.4).
# Regions are boxes in um, tried in order; paths are points in um along
# the street, where the stages are spaced evenly.
set trunk_buffer      BUFx4_ASAP7_75t_L
set trunk_slow_buffer BUFx4_ASAP7_75t_R
#                     region     box                          path                                stages
set clock_trunks {
                      {street    {0 62.1 70 74.1}             {131 68.1 72 68.1}                  2}
                      {corner    {0 0 70 62.1}                {131 68.1 44 68.1 38 59.7}          3}
                      {collector {70 0 270.864 136.2}         {141 68.1 191 68.1}                 1}
}

# ===============================================================
# Timing repair
# ===============================================================

# Slack kept in hand, in ps. Hold inside the top reads a few ps worse in
# flat timing than against the tile's views, and routed wires cost setup.
#                     setup     hold
set cts_margins       {15       10}
set grt_margins       {10       10}

# ===============================================================
# Global route
# ===============================================================

# Share of each layer's tracks held back for the detailed router's pin
# access and vias. The tile holds back 0.20. The street's supply stacks
# already take their tracks from the global router's capacity, and at 0.20
# every layout of the revised grid left one or two gcell edges one track
# over (run r08), so the top holds back 0.15.
set grt_adjustment    0.15

# At 666 ps the top's timing-driven placement and repair left up to 16 edges
# one track over at the M7 straps' via stacks in the street, whatever the
# layer plan, placement target or repair margins (runs r26 and r27). Those
# stacks already take their tracks from the global router's capacity, so
# the grade holds back 0.10, and the detailed router still closes without
# violations.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) == 666} {
  set grt_adjustment  0.10
}

# The top at 1.418 GHz built from patched sources left 2 edges two tracks
# over in the street's pin rows at x = 89 um, with free tracks under them,
# so its make passes the grade's share.
if {[info exists ::env(ROUTING_LAYER_ADJUSTMENT)]} {
  set grt_adjustment  $::env(ROUTING_LAYER_ADJUSTMENT)
}

# Rounds of the final global route
set grt_final_iterations 200

# Layer plan of the street, by the tile pins that each group reaches. The
# sample broadcast runs on M6 over the street and the bands beside it,
# from the distributor's registers through their repeaters. The LLR chain
# and the per-tile lines run on M4, from the tiles' outputs through the OR
# chain to the collector's registers and from their own registers. Only
# nets whose pins lie two tiles or more apart along the street are held to
# the plan. The shorter hops of the repeaters and of the OR chain are
# left free, because held to one layer they overflowed M4 and M6, whose
# tracks the street's M2 to M7 supply vias cut at every M7 strap.
#                     group       layers    tile pins  patterns
set net_layer_plan {
                      {broadcast  M6        in         {seg_data* seg_tag* cfg_ref* cfg_shift* seg_beat* seg_abort}}
                      {llr        M4        out        {llr_*}}
                      {tile_lines M4        in         {seg_sel eng_en}}
}
set net_layer_span_tiles 2

# ===============================================================
# Detailed route
# ===============================================================

set drt_iterations    64

# ===============================================================
# ECO
# ===============================================================

# The routed top is patched only where extracted slack falls below these
# figures, in ps, at either corner.
#                     setup     hold
set eco_margins       {0        5}
