# ---------------------------------------------------------------
# metal_revision.tcl  metal-only INFO revision ECO on the top
# ---------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set previous_stage start
set stage_corners {SS TT FF}
set ::clock_tree_built 1
source $flow_dir/common/open_stage.tcl
source $flow_dir/top/tile_views.tcl
source $flow_dir/eco/settings.tcl
read_tile_liberty $stage_corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/eco.rpt w]

# Centre of an instance's box, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Distance from a point to the nearest pin of a net, in um
proc net_distance {net point} {
  lassign $point x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] pin_x pin_y
    set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($::dbu)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Pins of a net, sorted, for the list of nets to route again
proc net_pin_names {net} {
  set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  lsort $names
}

# ===============================================================
# Nets and pins
# ===============================================================

set register [$block findInst $eco_register]
if {$register eq "NULL"} {
  error "ECO: register $eco_register not found"
}
set register_pin [$register findITerm $eco_register_pin]
if {$register_pin eq "NULL" || [$register_pin getNet] eq "NULL"} {
  error "ECO: pin $eco_register/$eco_register_pin not found or not connected"
}
set register_input [$register_pin getNet]
report_line $report "register       $eco_register/$eco_register_pin on net [$register_input getName]"

# Nets of the database that the cells' pins take, by name
set cell_names [lmap cell $eco_cells {lindex $cell 0}]
set named_nets [dict create]
foreach cell $eco_cells {
  lassign $cell name master output pins
  dict for {pin source} $pins {
    if {$source eq "register_input" || $source in $cell_names} {
      continue
    }
    set net [$block findNet $source]
    if {$net eq "NULL"} {
      error "ECO: net $source for $name/$pin not found"
    }
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      error "ECO: net $source has $drivers drivers, not 1"
    }
    dict set named_nets $source $net
  }
  if {[$block findNet eco_$name] ne "NULL"} {
    error "ECO: net eco_$name is already in the database"
  }
}

# ===============================================================
# Spares
# ===============================================================

# A spare is free while every input is on its group's tie net and its
# output drives nothing. Each cell takes the free spare of its master
# whose farthest net to join, the register included, is nearest.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match $::eco_tie_pattern [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set spares [dict create]
set taken {}
foreach cell $eco_cells {
  lassign $cell name master output pins
  set joins [list $register_input]
  dict for {pin source} $pins {
    if {[dict exists $named_nets $source]} {
      lappend joins [dict get $named_nets $source]
    }
  }
  set spare ""
  set spare_cost ""
  set candidates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $eco_spare_pattern [$inst getName]] || \
        $inst in $taken || ![spare_is_free $inst]} {
      continue
    }
    incr candidates
    set centre [inst_centre $inst]
    set cost 0.0
    foreach net $joins {
      set cost [expr {max($cost, [net_distance $net $centre])}]
    }
    if {$spare eq "" || $cost < $spare_cost} {
      set spare $inst
      set spare_cost $cost
    }
  }
  if {$spare eq ""} {
    error "ECO: no free $master spare among $eco_spare_pattern for $name"
  }
  if {$spare_cost > $eco_max_distance} {
    error [format "ECO: nearest free %s spare for %s, %s, lies %.1f um from a net it must join, over the %.1f um allowed" \
      $master $name [$spare getName] $spare_cost $eco_max_distance]
  }
  lappend taken $spare
  dict set spares $name $spare
  report_line $report [format "spare          %-16s %-22s of %d free, farthest net %.1f um" \
    $name [$spare getName] $candidates $spare_cost]
}

# ===============================================================
# Rewiring
# ===============================================================

# Nets as routed, to find every net whose pins change
set routed_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_pins [$net getName] [net_pin_names $net]
  }
}

global_route -start_incremental

# Repair's hold on the spares and on their tie nets is cleared first,
# since a dont_touch net or cell can't be rewired. The spares and the rest
# of each tie net are held again afterwards.
set tie_nets {}
dict for {name spare} $spares {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      set tie_net [$iterm getNet]
      $tie_net setDoNotTouch 0
      if {$tie_net ni $tie_nets} {
        lappend tie_nets $tie_net
      }
      $iterm disconnect
    }
  }
}

foreach cell $eco_cells {
  lassign $cell name master output pins
  set spare [dict get $spares $name]
  set net [odb::dbNet_create $block eco_$name]
  [$spare findITerm $output] connect $net
  dict set named_nets $name $net
}
dict set named_nets register_input $register_input
foreach cell $eco_cells {
  lassign $cell name master output pins
  set spare [dict get $spares $name]
  dict for {pin source} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: pin $pin not found on $master"
    }
    $iterm connect [dict get $named_nets $source]
  }
}
$register_pin disconnect
$register_pin connect [dict get $named_nets [lindex $eco_cells end 0]]

dict for {name spare} $spares {
  $spare setDoNotTouch 1
}
foreach tie_net $tie_nets {
  $tie_net setDoNotTouch 1
}

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pin_names $net]
  if {![dict exists $routed_pins $name]} {
    lappend changed $net
    report_line $report "new net        $name"
    continue
  }
  set before [dict get $routed_pins $name]
  if {$before eq $pins} {
    continue
  }
  lappend changed $net
  set lost [lmap pin $before {expr {$pin in $pins ? [continue] : $pin}}]
  if {$lost ne {} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    report_line $report "rerouted net   $name"
  } else {
    report_line $report "extended net   $name"
  }
}
report_line $report [format "changed nets   %8d" [llength $changed]]

# ===============================================================
# Held wires
# ===============================================================

# The router moves sound wires out of the way of new ones, and the clock
# trunks with them. Every other net is therefore made special for the
# route, with a copy of its wires as special shapes, so that the router
# can neither move nor cross it. Its own wires are detached meanwhile,
# since the router reads both and takes each via twice for a cut short.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $changed $net] >= 0} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  set wire [$net getWire]
  odb::dbWire_detach $wire
  $net setSpecial
  lappend held [list $net $wire]
}
report_line $report [format "held nets      %8d" [llength $held]]

# ===============================================================
# Route
# ===============================================================

lassign $eco_routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
global_route -end_incremental
detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter $eco_drt_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

foreach item $held {
  lassign $item net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  odb::dbWire_attach $wire $net
}

# ===============================================================
# Fill and supplies
# ===============================================================

filler_placement $kit_fill_cells
global_connect
check_placement

# ===============================================================
# Database, DEF and netlist
# ===============================================================

# Written before extraction, which drops the router's patches
write_db $build/layout.odb
write_def $build/final.def
write_verilog -remove_cells $kit_fill_cells $build/final.v
file copy -force $build/final.def $build/layout.def

# ===============================================================
# GDS
# ===============================================================

set tile_gds [file rootname $::env(TILE_LEF)].gds
set layout_tech $build/final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit_dir/KLayout/asap7.lyt --output $layout_tech \
  --lef-files $kit_tech_lef {*}$kit_cell_lefs $::env(TILE_LEF) --reference-dir $build
exec klayout -zz -rd design_name=$design_top -rd in_def=$build/final.def \
  -rd in_files=[join [concat $kit_cell_gds [list $tile_gds]]] -rd seal_file= -rd out_file=$build/final.gds \
  -rd tech_file=$layout_tech -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $build/final_gds.log 2>@1

# ===============================================================
# Results
# ===============================================================

set markers [report_route_markers $report $build/eco.drc.rpt]
incr markers [report_drc_markers $report $build/eco.check.rpt]
read_extracted_parasitics $build/final.spef $stage_corners
read_constraints
report_timing_summary $report $build/eco.paths.rpt
report_llr_return $report $build/eco.llr.rpt
report_clock_summary $report
report_tile_clock $report
set last [lindex $eco_cells end]
report_checks -through [get_pins [[dict get $spares [lindex $last 0]] getName]/[lindex $last 2]] -path_delay min_max \
  -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > $build/eco.spare.rpt
close $report

if {$markers > 0} {
  error "the ECO leaves $markers rule violations"
}
