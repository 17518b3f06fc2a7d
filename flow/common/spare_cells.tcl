# ---------------------------------------------------------------
# spare_cells.tcl  tied spare gates and flops on a grid
# ---------------------------------------------------------------

# Blocks of abutting rows with one x extent, as {x1 y1 x2 y2} in
# database units. At the top these are the street, the control corner
# and the east end, since the tiles and the keep-out have no rows.
proc spare_areas {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows [lsort -integer -index 1 $rows]
  set rows [lsort -integer -index 2 $rows]
  set rows [lsort -integer -index 0 $rows]

  set areas {}
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    lassign [lindex $areas end] area_x1 area_y1 area_x2 area_y2
    if {$areas ne {} && $x1 == $area_x1 && $x2 == $area_x2 && $y1 == $area_y2} {
      lset areas end 3 $y2
    } else {
      lappend areas $row
    }
  }
  return $areas
}

# One group of the spare mix at each point of a grid laid over every row
# block, its inputs tied low by tie cells of its own. Gates, ties and tie
# nets are dont_touch, so repair leaves them alone. An ECO must clear the
# flag on a spare and on its tie net before it rewires them (ODB-0370 and
# ODB-0372). Flops stay free, because the tree builder must connect their
# clock pins, and their outputs stay open. Returns the count of each
# master placed.
proc insert_spare_cells {} {
  global spare_mix spare_pitch spare_tie_cell spare_tie_loads spare_clock_port
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  set tie_master [$db findMaster $spare_tie_cell]
  set masters {}
  foreach item $spare_mix {
    lassign $item name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare cell $name"
    }
    lappend masters [list $master $count]
  }
  if {$tie_master eq "NULL"} {
    error "no tie cell $spare_tie_cell"
  }
  set clock_port [$block findBTerm $spare_clock_port]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "no clock port $spare_clock_port"
  }
  set clock_net [$clock_port getNet]

  # Grid points, each centred in its share of a row block
  lassign $spare_pitch pitch_x pitch_y
  set points {}
  foreach area [spare_areas] {
    lassign $area x1 y1 x2 y2
    set columns [expr {max(1, round(($x2 - $x1) / ($pitch_x * $dbu)))}]
    set lines [expr {max(1, round(($y2 - $y1) / ($pitch_y * $dbu)))}]
    set step_x [expr {($x2 - $x1) / double($columns)}]
    set step_y [expr {($y2 - $y1) / double($lines)}]
    puts [format "spare area %.3f %.3f %.3f %.3f: %d x %d groups, %.2f x %.2f um apart" \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] \
      $columns $lines [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {round($x1 + ($column + 0.5) * $step_x)}] [expr {round($y1 + ($line + 0.5) * $step_y)}]]
      }
    }
  }

  set counts [dict create]
  set group 0
  foreach point $points {
    lassign $point x y

    # The mix in runs of at most spare_tie_loads tied pins, one row and
    # one tie cell each, which keeps every tie net short
    set runs {}
    set run {}
    set loads 0
    foreach item $masters {
      lassign $item master count
      set pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
          incr pins
        }
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        if {$run ne {} && $loads + $pins > $spare_tie_loads} {
          lappend runs $run
          set run {}
          set loads 0
        }
        lappend run [list $master $copy $count]
        incr loads $pins
      }
    }
    lappend runs $run

    set run_index 0
    foreach run $runs {
      set run_y [expr {round($y + ($run_index - ([llength $runs] - 1) / 2.0) * $row_height)}]

      # Row under the run, for its orientation and the cells' y
      set row ""
      foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $run_y >= [$box yMin] && $run_y < [$box yMax]} {
          set row $candidate
          break
        }
      }
      if {$row eq ""} {
        error "spare group $group at [expr {$x / double($dbu)}] [expr {$run_y / double($dbu)}] um lies on no row"
      }
      set row_box [$row getBBox]

      # A fence holds only its own members, so a group inside one joins it
      set fence ""
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          if {$x > [$box xMin] && $x < [$box xMax] && $run_y > [$box yMin] && $run_y < [$box yMax]} {
            set fence $region
          }
        }
      }

      set cells {}
      set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$run_index]
      set tie_net [odb::dbNet_create $block spare_${group}_tie_lo_$run_index]
      [$tie findITerm L] connect $tie_net
      lappend cells $tie
      dict incr counts $spare_tie_cell
      foreach item $run {
        lassign $item master copy count
        regexp {^[A-Za-z0-9]+} [$master getName] base
        set name spare_${group}_[string tolower $base]
        if {$count > 1} {
          append name _$copy
        }
        set inst [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
        lappend cells $inst
        dict incr counts [$master getName]
      }

      # Cells side by side along the row, centred on the point
      set width 0
      foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
      }
      set left [expr {max([$row_box xMin], $x - $width / 2)}]
      set left [expr {[$row_box xMin] + ($left - [$row_box xMin]) / $site_width * $site_width}]
      foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$row_box yMin]
        $inst setPlacementStatus PLACED
        if {![[$inst getMaster] isSequential]} {
          $inst setDoNotTouch 1
        }
        if {$fence ne ""} {
          $fence addInst $inst
        }
        incr left [[$inst getMaster] getWidth]
      }
      $tie_net setDoNotTouch 1
      incr run_index
    }
    incr group
  }
  global_connect
  dict set counts groups $group
  return $counts
}
