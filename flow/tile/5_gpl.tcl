# ---------------------------------------------------------------
# 5_gpl.tcl  timing-driven global placement of the tile
# ---------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set previous_stage 4_scan_swap
source $flow_dir/common/open_stage.tcl

foreach cap $density_caps {
  lassign $cap x1 y1 x2 y2 percent
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $percent
}

global_placement -timing_driven -routability_driven -routability_target_rc_metric $routability_target \
  -density $place_density

# The caps shape global placement only; legalization and the later stages
# see the whole core.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
set report [open $build/5_gpl.rpt w]
report_timing_summary $report $build/5_gpl.paths.rpt
close $report

write_db $build/5_gpl.odb
