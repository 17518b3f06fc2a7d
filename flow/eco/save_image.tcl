# ---------------------------------------------------------------
# save_image.tcl  picture of the ECO's region of the top
# ---------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(BUILD_DIR)/final.def

# The spares and the nets that the ECO wired, highlighted over the cells
set options {}
foreach layer {M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {Nets/Signal false}
lappend options -display_option {Misc/Instances/Names true}
lappend options -display_option {Instances/Physical/Fill\ cell false}

foreach net {eco_info_read_n eco_info_read eco_metal_revision _02925_ _03306_ _03337_ _03414_} {
  gui::highlight_net $net
}
save_image -width 1600 -area {16 12 28 24} {*}$options [file normalize $::env(BUILD_DIR)/eco_region.png]
