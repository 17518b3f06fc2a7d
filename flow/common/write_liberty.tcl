# ---------------------------------------------------------------
# write_liberty.tcl  timing view of a level at one corner
# ---------------------------------------------------------------

source [file dirname [file normalize [info script]]]/kit.tcl
source [file dirname [file normalize [info script]]]/reports.tcl

set design $::env(DESIGN)
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)

# One corner a session: with several loaded, every view would take the slow
# corner's clock to output.
define_corners $corner
foreach lib [kit_liberty $corner] {
  read_liberty -corner $corner $lib
}

# A level built around hardened tiles reads their view of this corner,
# which lies beside the slow one that TILE_LIB names.
if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
  read_liberty -corner $corner [regsub {_SS\.lib$} $::env(TILE_LIB) _$corner.lib]
}
read_db $::env(VIEW_DB)
read_spef $view_dir/$design.spef

# The constraints come without input drivers (SDC_NO_DRIVERS), since a
# driver on the clock port would be counted into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The model is bounded by the layout's port slacks afterwards
# (bound_liberty.py), since it is written without on-chip variation.
write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.model.lib

set report [open $view_dir/${design}_$corner.rpt w]
report_timing_summary $report $view_dir/${design}_$corner.paths.rpt
report_clock_summary $report
close $report
