# ---------------------------------------------------------------
# 8_cts.tcl  top clock tree and timing repair at SS and FF
# ---------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set previous_stage 7_dpl
set stage_corners {SS FF}
source $flow_dir/common/open_stage.tcl
source $flow_dir/top/regions.tcl
source $flow_dir/top/tile_views.tcl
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

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -no_timing \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# The port budgets now follow the mean clock arrival at the registers
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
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
