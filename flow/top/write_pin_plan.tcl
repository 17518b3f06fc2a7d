# ---------------------------------------------------------------
# write_pin_plan.tcl  top pin shapes as place_pin commands
# ---------------------------------------------------------------

read_db $::env(BUILD_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set plan [open $::env(PIN_PLAN_OUT) w]
puts $plan "# written by flow/top/write_pin_plan.tcl from [file tail $::env(BUILD_DIR)]/2_floorplan.odb"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [ord::dbu_to_microns [$box xMin]]
      set y1 [ord::dbu_to_microns [$box yMin]]
      set x2 [ord::dbu_to_microns [$box xMax]]
      set y2 [ord::dbu_to_microns [$box yMax]]
      puts $plan [format "place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -pin_size {%.4f %.4f}" \
        [$bterm getName] [[$box getTechLayer] getName] \
        [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    }
  }
}
close $plan
