# ---------------------------------------------------------------
# extract_views.tcl  parasitics view of a level from its DEF
# ---------------------------------------------------------------

# The layout tool's own extraction leaves the vias' resistance out whatever
# the cut layers hold, and read up to 3.6 ps more port slack than sign-off's
# parasitics (run r11). This extraction runs in OpenROAD on the stage's DEF
# with the platform's cut resistances, as sign-off's does.

source [file dirname [file normalize [info script]]]/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

foreach {layer ohms} $kit_cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/$::env(DESIGN).spef
