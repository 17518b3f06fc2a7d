# ---------------------------------------------------------------
# settings.tcl  engine tile layout settings by stage
# ---------------------------------------------------------------

set design_top        bcjr_tile

# ===============================================================
# Floorplan
# ===============================================================

# The specification's flat utilization of 68% is taken over the whole block,
# twelve tiles and the top's cells over the core less the keep-out. The
# gated tile of release 1.2 holds about 1,980 um2 of cells once routed, so
# at 68% the block's core less the keep-out may be about 36,100 um2. With
# the 12 um street and the 40 um corner column of a 2:1 outline, that leaves
# each tile about 2,320 um2 of core, 85% of it filled once routed. The width
# is a multiple of 0.432 um, a whole number of sites and of M3 and M5
# tracks, so that abutted tiles share one track grid, and the height is 230
# whole rows.
#                     width     height
set die_size          {38.448   62.1}
#                     bottom    top       left      right
set core_margin       {0.54     0.54      0.216     0.216}

# Cells over the core from the placed scan netlist (about 82%) to the routed
# tile after the clock tree and repair (about 85%)
#                     low       high
set utilization_band  {78       90}

# Every pin is on the south edge, below the core margin and so clear of the
# M5 straps. Groups are placed west to east, and the ports of a group in the
# order of its patterns and bit indexes. A west group starts at x, an east
# group ends at x and a centre group is centred on x.
set pin_length        0.27
#                     anchor    x         layer     step      ports
set pin_groups {
                      {west     0.504     M5        0.144     {seg_data* seg_tag* cfg_ref* cfg_shift* seg_beat* seg_abort}}
                      {west     22.464    M3        0.144     {seg_sel eng_en scan_en scan_in*}}
                      {centre   23.6      M5        0.432     {core_clk core_rst_n}}
                      {east     38.16     M3        0.144     {llr_data* llr_tag* llr_valid scan_out*}}
}

# The end caps are taps too. The floorplan measures how far any point of a
# row lies from a tap in the same row and holds it to the kit's rule.
set tap_distance      25
set tap_limit         30

#                     signal    clock
set routing_layers    {M2-M5    M3-M5}

# ===============================================================
# Power grid
# ===============================================================

# The followpins carry the rails. The M5 straps, a VDD and a VSS side by
# side, are the tile's supply pins, and the top's M6 straps land on them.
# Six pairs 6.912 um apart are centred on the core, so that no rail runs
# more than half a pitch past its last strap (run r07).
#                     layer     width     pitch     offset
set rail_stripes {
                      {M1       0.018     0.54      0}
                      {M2       0.018     0.54      0}
}
#                     layer     width     spacing   pitch     offset
set strap_stripes {
                      {M5       0.12      0.072     6.912     1.608}
}
set grid_connects     {{M1 M2} {M2 M5}}
set supply_pin_layer  M5

# The supply pins are drawn only at the sites where the top's M6 straps
# cross the M5 straps, so that the top's analysis draws the tile's current
# where it enters. A site holds one strap of each net, since VDD and VSS
# swap between the two tile rows. Sites come every 2.7 um from 5.96 um up
# to the core's top, with one more over the port registers in the 6 um band
# that the top keeps for the sample broadcast on M6.
set supply_pin_length 0.77
set supply_pin_sites  {3.3}
set core_top          [expr {[lindex $die_size 1] - [lindex $core_margin 1]}]
for {set index 0} {5.96 + 2.7 * $index + $supply_pin_length <= $core_top} {incr index} {
  lappend supply_pin_sites [format %.2f [expr {5.96 + 2.7 * $index}]]
}

# ===============================================================
# Scan
# ===============================================================

set scan_enable_port  scan_en

# Each flop takes the scan flop of the same drive and threshold, which has
# the same output polarity.
#                     flop                    scan flop
set scan_twins {
                      {{^DFFHQN(x[1-3])_}     {SDFH\1_}}
}

#                     input         output        clock
set scan_chains {
                      {scan_in[0]   scan_out[0]   core_clk}
                      {scan_in[1]   scan_out[1]   core_clk}
                      {scan_in[2]   scan_out[2]   core_clk}
                      {scan_in[3]   scan_out[3]   core_clk}
}
set scan_column_width 3.0

# The tile has no synchronizer, so no first stage needs a fixed successor.
set scan_first_stages {}

# ===============================================================
# Placement
# ===============================================================

# The scan netlist fills about 82% of the core. The target sits a few
# points above it, so that cells spread over the whole core.
set place_density     0.86

# At 0.86 alone, timing repair left 7 gcell edges one track over in the
# pin band, where the 151 data pins fan out into the sample buffer and its
# read multiplexers. A cap of 80% over the band during global placement
# keeps their wires' room.
#                     x1        y1        x2        y2        density
set density_caps {
                      {0        0         24        12        80}
}

# The placer spreads cells where the routes of its estimate come above this
# share of the target. At the default of 1.0 the read multiplexers of the
# forward-metric buffer, at 0.98 of it, left one gcell edge one track over
# beside an M5 strap, where the strap's via stacks take a third of the
# horizontal tracks.
set routability_target 0.90

# ===============================================================
# Spare cells
# ===============================================================

# Spares for metal-only changes, placed once the scan chains are stitched.
# Each group below sits on a grid over the rows, in two rows of cells with
# a tie cell each for at most spare_tie_loads inputs. A pitch of 12.7 x
# 15.3 um gives 3 x 4 groups in the core, 108 spares or about 1% of the
# placed cells, and no point of the core lies more than about 10 um from a
# group.
#                     cell                    per group
set spare_mix {
                      {NAND2x1_ASAP7_75t_L    1}
                      {NOR2x1_ASAP7_75t_L     1}
                      {INVx1_ASAP7_75t_L      1}
                      {BUFx2_ASAP7_75t_L      1}
                      {AOI22x1_ASAP7_75t_L    1}
                      {OAI22x1_ASAP7_75t_L    1}
                      {AO22x1_ASAP7_75t_L     1}
                      {XOR2x1_ASAP7_75t_L     1}
                      {DFFHQNx1_ASAP7_75t_L   1}
}
set spare_tie_cell    TIELOx1_ASAP7_75t_L
set spare_tie_loads   12
set spare_clock_port  core_clk
#                     x         y
set spare_pitch       {12.7     15.3}

# ===============================================================
# Clock tree
# ===============================================================

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um, so clock wires are estimated as M5.
set clock_wire_layer  M5
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer   BUFx12_ASAP7_75t_L

# ===============================================================
# Timing repair
# ===============================================================

# Slack kept in hand, in ps. Hold inside a tile reads a few ps worse in flat
# timing than alone, and the routed wires cost setup.
#                     setup     hold
set cts_margins       {15       10}
set grt_margins       {10       10}

# ===============================================================
# Global route
# ===============================================================

# Share of each layer's tracks held back from the global router for the
# detailed router's pin access and vias. At this density the platform's 0.25
# left one gcell edge a track over, 0.20 leaves none, and the detailed router
# still closes without violations.
set grt_adjustment    0.20

# ===============================================================
# Detailed route
# ===============================================================

set drt_iterations    64

# ===============================================================
# ECO
# ===============================================================

# The routed tile is patched only where extracted slack falls below these
# figures, in ps, at either corner.
#                     setup     hold
set eco_margins       {0        5}
