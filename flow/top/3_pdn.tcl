# ---------------------------------------------------------------
# 3_pdn.tcl  top power grid on M6 to M9 over the tiles
# ---------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/settings.tcl

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
lassign $die_size die_width die_height
lassign $keepout_size keepout_width keepout_height

# ===============================================================
# Supplies
# ===============================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===============================================================
# Top grid
# ===============================================================

# The street and the corners are fed from M7 through stacked vias to
# the M2 rails, which keeps M6 there free for the sample broadcast.
# The M7 pattern leaves the core_clk pin in the middle of a gap.
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach strap_set [list $m7_straps $m8_straps $m9_straps] {
  lassign $strap_set layer width pitch pair offset
  if {$offset eq "clock"} {
    set offset [expr {fmod($clock_x - $pair / 2 + 2 * $pitch, $pair)}]
    set m7_offset $offset
  }
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pair - $width}]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m2_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ===============================================================
# Tile grids
# ===============================================================

# M6 straps cross the tiles' M5 supply pins at the pins' sites, one pair
# to a site. A site lies in tile coordinates, so the south row (MX) takes
# it mirrored, and VDD and VSS swap there.
lassign $m6_straps layer width pitch pair
set tile [[ord::get_db] findMaster $tile_master]
set tile_height [microns [$tile getHeight]]
set sites {}
foreach mpin [[$tile findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    dict set sites [microns [$box yMin]] [microns [$box yMax]]
  }
}

foreach {grid orient} {tiles_north R0 tiles_south MX} {
  define_pdn_grid -name $grid -macro -cells $tile_master -orient $orient \
    -voltage_domains CORE -starts_with POWER -grid_over_boundary
  dict for {site_y1 site_y2} $sites {
    lassign [list $width $pair] site_width site_pair
    if {$site_y1 < $street_band} {
      lassign $m6_band_straps site_width site_pair
    }
    set margin [expr {($site_y2 - $site_y1 - $site_pair - $site_width) / 2 + $site_width / 2}]
    if {$orient eq "R0"} {
      set offset [expr {$site_y1 + $margin}]
    } else {
      set offset [expr {$tile_height - $site_y2 + $margin}]
    }
    add_pdn_stripe -grid $grid -layer $layer -width $site_width -pitch $pitch -offset $offset \
      -spacing [expr {$site_pair - $site_width}] -number_of_straps 1
  }
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}

# Wider keep-out for the M8 and M9 straps
set tech [[ord::get_db] getTech]
set keepout_x1 [expr {$die_width - $keepout_width}]
set keepout_y1 [expr {$die_height - $keepout_height}]
set wide_keepouts {}
foreach wide_layer $wide_layers {
  lappend wide_keepouts [odb::dbObstruction_create $block [$tech findLayer $wide_layer] \
    [ord::microns_to_dbu [expr {$keepout_x1 - $wide_halo}]] [ord::microns_to_dbu [expr {$keepout_y1 - $wide_halo}]] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]
}

pdngen

foreach obstruction $wide_keepouts {
  odb::dbObstruction_destroy $obstruction
}

# pdngen puts a pin shape wherever a supply shape meets the die edge.
# Only those on M9 are kept, where the chip's bumps land.
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        odb::dbBox_destroy $box
      }
    }
  }
}

# ===============================================================
# Checks
# ===============================================================

proc overlaps {box x1 y1 x2 y2} {
  lassign $box box_x1 box_y1 box_x2 box_y2
  return [expr {$x1 < $box_x2 && $x2 > $box_x1 && $y1 < $box_y2 && $y2 > $box_y1}]
}

# Every supply shape lies inside the die and out of the keep-out, no M6
# strap in the street, none in its bands but at the tiles' pin sites, no M7
# strap on the core_clk pin, and a V5 landing on every pin shape of every
# tile.
set keepout [list [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] \
                  $die_width $die_height]
set street_top [expr {$tile_height + $street_height}]
set street [list 0 $tile_height $die_width $street_top]
set bands [list [list 0 [expr {$tile_height - $street_band}] $die_width $tile_height] \
                [list 0 $street_top $die_width [expr {$street_top + $street_band}]]]
set site_spans {}
dict for {site_y1 site_y2} $sites {
  lappend site_spans [list [expr {$tile_height - $site_y2}] [expr {$tile_height - $site_y1}]] \
                     [list [expr {$street_top + $site_y1}] [expr {$street_top + $site_y2}]]
}
proc on_site {y1 y2} {
  foreach span $::site_spans {
    lassign $span span_y1 span_y2
    if {$y1 >= $span_y1 && $y2 <= $span_y2} {
      return 1
    }
  }
  return 0
}
set clock_pin_box [list [microns [$clock_box xMin]] [microns [$clock_box yMin]] \
                        [microns [$clock_box xMax]] [microns [$clock_box yMax]]]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      set x1 [microns [$wire xMin]]
      set y1 [microns [$wire yMin]]
      set x2 [microns [$wire xMax]]
      set y2 [microns [$wire yMax]]
      if {[overlaps $keepout $x1 $y1 $x2 $y2]} {
        error "$net_name shape $x1 $y1 $x2 $y2 in the keep-out"
      }
      if {$x1 < 0 || $y1 < 0 || $x2 > $die_width || $y2 > $die_height} {
        error "$net_name shape $x1 $y1 $x2 $y2 outside the die"
      }
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M5"} {
          lappend landings($net_name) [list $x1 $y1 $x2 $y2]
        }
        continue
      }
      if {[$wire getWireShapeType] ni {STRIPE FOLLOWPIN}} {
        continue
      }
      set wire_layer [[$wire getTechLayer] getName]
      incr straps($net_name,$wire_layer)
      if {$wire_layer eq "M6" && [overlaps $street $x1 $y1 $x2 $y2]} {
        error "$net_name M6 strap at y $y1 in the street"
      }
      foreach band $bands {
        if {$wire_layer eq "M6" && [overlaps $band $x1 $y1 $x2 $y2] && ![on_site $y1 $y2]} {
          error "$net_name M6 strap at y $y1 in a street band off the tiles' pin sites"
        }
      }
      if {$wire_layer eq "M7" && [overlaps $clock_pin_box $x1 $y1 $x2 $y2]} {
        error "$net_name M7 strap on the core_clk pin"
      }
    }
  }
}

set site_pins 0
foreach mpin [[$tile findMTerm VDD] getMPins] {
  incr site_pins [llength [$mpin getGeometry]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set bbox [$inst getBBox]
  set tile_box [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
  foreach net_name {VDD VSS} {
    set count 0
    foreach landing $landings($net_name) {
      if {[overlaps $tile_box {*}$landing]} {
        incr count
      }
    }
    if {$count < $site_pins} {
      error "[$inst getName] has $count $net_name landings on M5 for $site_pins pin shapes"
    }
  }
}

# ===============================================================
# Results
# ===============================================================

write_db $build/3_pdn.odb
write_def $build/3_pdn.def

set report [open $build/3_pdn.rpt w]
foreach wire_layer {M1 M2 M6 M7 M8 M9} {
  foreach net_name {VDD VSS} {
    if {![info exists straps($net_name,$wire_layer)]} {
      set straps($net_name,$wire_layer) 0
    }
  }
  report_line $report [format "%-14s VDD %5d  VSS %5d" "$wire_layer straps" \
    $straps(VDD,$wire_layer) $straps(VSS,$wire_layer)]
}
report_line $report [format "M7 offset      %8.3f um" $m7_offset]
report_line $report [format "M6 per tile    %8d pairs on %d pin shapes a net" [dict size $sites] $site_pins]
close $report

check_power_grid -net VDD
check_power_grid -net VSS
