# ---------------------------------------------------------------
# 8_cts.tcl  top clock tree and timing repair at SS and FF
# ---------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set previous_stage 7_dpl
set stage_corners {SS FF}
source $flow_dir/common/open_stage.tcl
source $flow_dir/top/regions.tcl
source $flow_dir/top/tile_views.tcl
source $flow_dir/top/clock_trunks.tcl
read_tile_liberty $stage_corners

# ===============================================================
# Clock tree
# ===============================================================

# The tree builder takes each tile's clock pin as a sink whose own latency
# is the clock tree path of the tile's view, so it feeds the tiles that much
# earlier than the top's registers. It balances without regard to the data
# paths: timing-driven, it spent about 100 ps of skew along the LLR chain,
# where the tiles' budgets assume one mean arrival for every register.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Each region's registers hang on a trunk's tap, whose tree is built
# first. The clock's own tree then feeds the tile pins and the trunks'
# heads, balanced by the latency behind each.
# The fences are opened while the trees are built. Closed, they keep
# clock buffers out, and the corner's tree stood along its edge in the
# street, about 150 buffers of one register each (run r12).
set fences [lift_fences]

# The tree builder sizes the trees on the taps from every buffer of the
# libraries, and took SLVT cells there. The trees keep to LVT like the
# tiles' own, whose delay they must follow from SS to FF.
set_dont_use $cts_dont_use
set clock_taps [build_clock_trunks core_clk $clock_trunks $trunk_buffer]
clock_tree_synthesis -clk_nets $clock_taps -buf_list $cts_buffers -root_buf $cts_root_buffer -no_timing \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_buffer $cts_buffers
clock_tree_synthesis -clk_nets {core_clk apb_clk} -buf_list $cts_buffers -root_buf $cts_root_buffer -no_timing \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_buffer $cts_buffers

# The port budgets now follow the mean clock arrival at the registers
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
restore_fences $fences
unset_dont_use $cts_dont_use
set_dont_use $kit_dont_use
join_fences
detailed_placement -max_displacement $max_displacement

# ===============================================================
# Timing repair
# ===============================================================

estimate_parasitics -placement
lassign $cts_margins setup_margin hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement

# ===============================================================
# Results
# ===============================================================

estimate_parasitics -placement
read_constraints
set report [open $build/8_cts.rpt w]
report_timing_summary $report $build/8_cts.paths.rpt
report_llr_return $report $build/8_cts.llr.rpt
report_clock_summary $report
report_tile_clock $report
report_top_cells $report
close $report

write_db $build/8_cts.odb
