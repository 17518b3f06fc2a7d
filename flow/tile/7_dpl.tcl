# ---------------------------------------------------------------
# 7_dpl.tcl  tile design repair and detailed placement
# ---------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set previous_stage 6_scan_stitch
source $flow_dir/common/open_stage.tcl
source $flow_dir/common/spare_cells.tcl

# Every port meets a buffer, so that the street sees one known load and drive
buffer_ports
estimate_parasitics -placement
repair_design

# Spares go in after repair, so that it never buffers their tie nets, and
# after stitching, so that no chain takes their flops.
set spares [insert_spare_cells]

detailed_placement
optimize_mirroring
check_placement

# ===============================================================
# Results
# ===============================================================

set report [open $build/7_dpl.rpt w]
estimate_parasitics -placement
report_timing_summary $report $build/7_dpl.paths.rpt
report_cell_area $report
dict for {name count} $spares {
  report_line $report [format "spare %-22s %4d" $name $count]
}
set enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
report_line $report [format "scan_en loads  %8d" [llength [$enable_net getITerms]]]
close $report

write_db $build/7_dpl.odb
write_def $build/7_dpl.def
write_verilog $build/7_dpl.v
