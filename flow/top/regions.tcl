# ---------------------------------------------------------------
# regions.tcl  members of the top's fences and placed figures
# ---------------------------------------------------------------

# Control corner
# Registers carry their module's instance name, which the netlist may
# separate by dots and escape.
proc control_members {modules} {
  set block [ord::get_db_block]
  set members {}
  foreach module $modules {
    set count 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {} . /} [$inst getName]]
      if {[string match $module/* $name]} {
        lappend members $inst
        incr count
      }
    }
    if {$count == 0} {
      error "no instance of $module in the netlist"
    }
  }
  return $members
}

# Logic that serves a fence alone joins it: a cell joins when every
# load of its outputs is already in the fence, until no more cells do.
# Synthesis names no combinational cell after its module, so the
# corner's logic is found this way.
proc absorb_fan_in {region} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isSequential]} {
        continue
      }
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[$net getBTerms] ne {}} {
          incr outside
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {[[$load getInst] getRegion] ne $region} {
              incr outside
            }
          }
        }
      }
      if {$loads > 0 && $outside == 0} {
        $region addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  return $joined
}

# East end
# The output register is found from the llr ports, through the buffers
# and inverters that synthesis put between register and pin.
proc output_members {} {
  set block [ord::get_db_block]
  set members {}
  foreach bterm [$block getBTerms] {
    if {![string match llr_* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    for {set step 0} {$step < 3} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "port [$bterm getName] has no driver"
      }
      if {[lsearch -exact $members $driver] < 0} {
        lappend members $driver
      }
      if {[[$driver getMaster] isSequential]} {
        break
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {![[$driver getMaster] isSequential]} {
      error "port [$bterm getName] is not driven by a register"
    }
  }
  return $members
}

# Ungrouped cells whose centre lies in a fence join it, because the
# legalizer would push them out, up to 80 um away. Returns the count that
# joined each fence.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined [dict create]
  foreach region [$block getRegions] {
    dict set joined [$region getName] 0
  }
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach area [$region getBoundaries] {
        if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
          $region addInst $inst
          dict incr joined [$region getName]
          break
        }
      }
    }
  }
  return $joined
}

# Placed cells of a region that lie outside its boxes
proc region_misses {region} {
  set misses 0
  foreach inst [$region getRegionInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set inside 0
    foreach area [$region getBoundaries] {
      if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
          [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      incr misses
    }
  }
  return $misses
}

# The top's own cells, taps, fill and tiles left out, against the area that
# the tiles and the keep-out leave. Returns the count of placed cells
# in the keep-out.
proc report_top_cells {report} {
  global die_size keepout_size tile_master
  set block [ord::get_db_block]
  lassign $die_size die_width die_height
  lassign $keepout_size keepout_width keepout_height
  set keepout_x [ord::microns_to_dbu [expr {$die_width - $keepout_width}]]
  set keepout_y [ord::microns_to_dbu [expr {$die_height - $keepout_height}]]

  set cells 0
  set flops 0
  set slvt 0
  set area 0.0
  set tile_area 0.0
  set in_keepout 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq $tile_master} {
      set tile_area [expr {$tile_area + $cell_area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr flops
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
      incr in_keepout
    }
  }
  set top_area [expr {$die_width * $die_height - $keepout_width * $keepout_height - $tile_area}]

  report_line $report [format "top cells      %8d" $cells]
  report_line $report [format "top flops      %8d" $flops]
  report_line $report [format "slvt share     %8.1f %%" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  report_line $report [format "top cell area  %8.1f um2" $area]
  report_line $report [format "top region     %8.1f um2" $top_area]
  report_line $report [format "utilization    %8.1f %% of the top region" [expr {100.0 * $area / $top_area}]]
  report_line $report [format "in keep-out    %8d" $in_keepout]
  foreach region [$block getRegions] {
    report_line $report [format "outside %-6s %8d of %d" [$region getName] \
      [region_misses $region] [llength [$region getRegionInsts]]]
  }
  return $in_keepout
}

# The tree builder keeps new cells out of every fence, whatever its type,
# so the fences are taken down while the trees are built and set up again
# with the same members.
proc lift_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend fences [list [$region getName] [$region getRegionType] $boxes [$region getRegionInsts]]
    odb::dbRegion_destroy $region
  }
  return $fences
}

proc restore_fences {fences} {
  set block [ord::get_db_block]
  foreach fence $fences {
    lassign $fence name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    foreach inst $members {
      $region addInst $inst
    }
  }
}
