# ---------------------------------------------------------------
# 3_pdn.tcl  tile power grid and early abstract
# ---------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set previous_stage 2_floorplan
source $flow_dir/common/open_stage.tcl

# ===============================================================
# Supplies
# ===============================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===============================================================
# Grid
# ===============================================================

define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
foreach stripe $rail_stripes {
  lassign $stripe layer width pitch offset
  add_pdn_stripe -grid tile -layer $layer -width $width -pitch $pitch -offset $offset -followpins
}
foreach stripe $strap_stripes {
  lassign $stripe layer width spacing pitch offset
  add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach pair $grid_connects {
  add_pdn_connect -grid tile -layers $pair
}
pdngen

# Supply pins at the top's landing sites; the straps stay whole
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    lassign $strap layer x1 y1 x2 y2
    foreach site $supply_pin_sites {
      set site_y1 [ord::microns_to_dbu $site]
      set site_y2 [ord::microns_to_dbu [expr {$site + $supply_pin_length}]]
      if {$site_y1 < $y1 || $site_y2 > $y2} {
        error "$net_name pin site at $site um lies off its strap"
      }
      odb::dbBox_create $bpin $layer $x1 $site_y1 $x2 $site_y2
    }
  }
  $bpin setPlacementStatus FIRM
}

# ===============================================================
# Results
# ===============================================================

set report [open $build/3_pdn.rpt w]
foreach net {VDD VSS} {
  check_power_grid -net $net
  report_line $report "grid $net connected"
}
close $report

write_db $build/3_pdn.odb
write_abstract_lef -bloat_occupied_layers $build/$design_top.lef
