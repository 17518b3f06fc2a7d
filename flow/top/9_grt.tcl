# ---------------------------------------------------------------
# 9_grt.tcl  top global route, layer plan and repair
# ---------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set previous_stage 8_cts
set stage_corners {SS FF}
set ::clock_tree_built 1
source $flow_dir/common/open_stage.tcl
source $flow_dir/top/regions.tcl
source $flow_dir/top/tile_views.tcl
source $flow_dir/top/net_groups.tcl
read_tile_liberty $stage_corners

set report [open $build/9_grt.rpt w]

# ===============================================================
# Layer plan
# ===============================================================

# The plan's ranges are set by the router's own command, which the hook
# named in NET_LAYER_HOOK holds.
set tile_width [ord::dbu_to_microns [[[ord::get_db] findMaster $tile_master] getWidth]]
set ::net_layer_groups [street_net_groups $net_layer_plan [expr {$net_layer_span_tiles * $tile_width}]]
if {![info exists ::env(NET_LAYER_HOOK)]} {
  error "NET_LAYER_HOOK names no file to set the layer plan"
}
source $::env(NET_LAYER_HOOK)

# ===============================================================
# Global route
# ===============================================================

set_global_routing_layer_adjustment $signal_layers $grt_adjustment
clear_route_markers
global_route -allow_congestion -congestion_report_file $build/9_grt.placed.congestion.rpt
report_line $report "placed design"
report_overflow $report

# ===============================================================
# Timing repair
# ===============================================================

estimate_parasitics -global_routing
read_constraints
repair_design
lassign $grt_margins setup_margin hold_margin

# The setup repair keeps the repeaters of the placement. With every end
# inside its margin it took 820 of them out for area, which left 77
# broadcast nets running two tiles or more off the layer plan, and hold
# repair then put two buffers in place of one at each collector input.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# The repaired placement is routed afresh, so that the overflow is that of
# the final routes alone. The grid's stacks in the street leave single
# tracks over capacity here and there, so the router gets more rounds than
# its default 50 to clear them.
join_fences
detailed_placement -max_displacement $max_displacement
check_placement
clear_route_markers
global_route -allow_congestion -congestion_report_file $build/9_grt.congestion.rpt \
  -guide_file $build/9_grt.guide -congestion_iterations $grt_final_iterations

# ===============================================================
# Results
# ===============================================================

report_line $report "repaired design"
set overflow [report_overflow $report]
estimate_parasitics -global_routing
read_constraints
report_timing_summary $report $build/9_grt.paths.rpt
report_llr_return $report $build/9_grt.llr.rpt
report_clock_summary $report
report_tile_clock $report
report_layer_shares $report [street_net_groups $net_layer_plan [expr {$net_layer_span_tiles * $tile_width}]] held
report_layer_shares $report [street_net_groups $net_layer_plan 0] all
report_top_cells $report
close $report

write_db $build/9_grt.odb
write_def $build/9_grt.def
if {$overflow > 0} {
  error "global route leaves $overflow gcell edges over capacity"
}
