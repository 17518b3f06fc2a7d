# ---------------------------------------------------------------
# write_views.tcl  abstract, netlist and parasitics of a level
# ---------------------------------------------------------------

source [file dirname [file normalize [info script]]]/kit.tcl

set design $::env(DESIGN)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

foreach lib [kit_liberty SS] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
write_verilog -remove_cells $kit_fill_cells $view_dir/$design.v

