# ---------------------------------------------------------------
# 11_eco.tcl  timing patch of the routed top
# ---------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set previous_stage 10_drt
set stage_corners {SS FF}
set ::clock_tree_built 1
source $flow_dir/common/open_stage.tcl
source $flow_dir/top/regions.tcl
source $flow_dir/top/tile_views.tcl
source $flow_dir/top/clock_trunks.tcl
read_tile_liberty $stage_corners

set block [ord::get_db_block]

# Pins of each signal net, by name
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

read_extracted_parasitics $build/11_eco.before.spef $stage_corners
read_constraints

# ===============================================================
# Trunk trim
# ===============================================================

set report [open $build/11_eco.rpt w]
set skews_before [level_skews]
lassign [trim_clock_trunks $clock_trunks $trunk_slow_buffer] slowed_stages worst_region skews_after
report_line $report [format "level skew     SS %+.1f ps, FF %+.1f ps before; stages slowed %s; SS %+.1f ps, FF %+.1f ps after, worst region %.1f ps" \
  [dict get $skews_before SS] [dict get $skews_before FF] $slowed_stages [dict get $skews_after SS] [dict get $skews_after FF] $worst_region]

# ===============================================================
# Misses on extracted wires
# ===============================================================

lassign $eco_margins setup_margin hold_margin
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set needed [expr {$setup_slack < $setup_margin || $hold_slack < $hold_margin || $limit_misses > 0}]

report_line $report [format "before: setup %.1f ps, hold %.1f ps, limit misses %d" $setup_slack $hold_slack $limit_misses]

if {$needed} {
  # Cells and nets as routed
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set routed_pins [net_pins $block]

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Only new and resized cells move
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  join_fences
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A net loses its wires when it meets a new or resized cell, or when its
  # pins changed through removed buffers or swapped pins.
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins $block] {
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  report_line $report [format "changed cells  %8d" [llength $changed]]
  report_line $report [format "rerouted nets  %8d" [dict size $touched]]

  global_route -end_incremental
  detailed_route -output_drc $build/11_eco.drc.rpt -droute_end_iter $drt_iterations -verbose 1
  read_extracted_parasitics $build/11_eco.spef $stage_corners
  read_constraints
} else {
  report_line $report "no patch needed"
  file delete $build/11_eco.drc.rpt
}

# ===============================================================
# Results
# ===============================================================

set markers [report_route_markers $report $build/11_eco.drc.rpt]
report_timing_summary $report $build/11_eco.paths.rpt
report_llr_return $report $build/11_eco.llr.rpt
report_clock_summary $report
report_tile_clock $report
report_top_cells $report
close $report

write_db $build/11_eco.odb
if {$markers > 0} {
  error "the patch leaves $markers route violations"
}
