# ---------------------------------------------------------------
# 7_dpl.tcl  top design repair and detailed placement
# ---------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set previous_stage 6_scan_stitch
source $flow_dir/common/open_stage.tcl
source $flow_dir/top/regions.tcl
source $flow_dir/common/spare_cells.tcl

if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
  read_liberty -corner [lindex $stage_corners 0] $::env(TILE_LIB)
}
set block [ord::get_db_block]

# ===============================================================
# Repair
# ===============================================================

# Every port meets a buffer, so that the feeder, the decoder and the APB
# master see one known load and drive. The broadcast and the LLR return
# cross the die in one cycle, so their buffers are sized before any cell is
# legalized.
buffer_ports
estimate_parasitics -placement
repair_design

# ===============================================================
# Spare cells
# ===============================================================

# Spares go in after repair, so that it never buffers their tie nets, and
# after stitching, so that no chain takes their flops.
set spares [insert_spare_cells]

# ===============================================================
# Legalization
# ===============================================================

# Global placement and repair leave a few ungrouped cells inside the
# fences, mostly the control logic that follows its registers there.
set joined [join_fences]

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# ===============================================================
# Results
# ===============================================================

set report [open $build/7_dpl.rpt w]
estimate_parasitics -placement
dict for {name count} $joined {
  report_line $report [format "joined %-7s %8d" $name $count]
}
dict for {name count} $spares {
  report_line $report [format "spare %-22s %4d" $name $count]
}
set in_keepout [report_top_cells $report]
report_timing_summary $report $build/7_dpl.paths.rpt
close $report

write_db $build/7_dpl.odb
write_def $build/7_dpl.def
write_verilog $build/7_dpl.v

# A legal placement keeps every region's cells inside it and the
# keep-out empty.
foreach region [$block getRegions] {
  if {[region_misses $region] > 0} {
    error "[region_misses $region] cells outside region [$region getName]"
  }
}
if {$in_keepout > 0} {
  error "$in_keepout cells in the keep-out"
}
