# ---------------------------------------------------------------
# lef_trial.tcl  block abstract against the specification
# ---------------------------------------------------------------

set views_dir [file dirname [file normalize [info script]]]
set root_dir  [file dirname [file dirname $views_dir]]
source [file join $views_dir trial.tcl]

# Specification figures by level
#                        outline            signal    supply
set level_figures {
  tile                   {38.448  62.1      M1 M5     M5}
  top                    {270.864 136.2     M1 M7     M9}
}
set keepout_um           {40.0 40.0}

# ===============================================================
# Inputs
# ===============================================================

set inputs_ok [check inputs {
  set level $::env(LEVEL)
  if {![dict exists $level_figures $level]} {
    error "LEVEL is $level, not tile or top"
  }
  lassign [dict get $level_figures $level] width height lowest_signal highest_signal supply_layer
  set design [dict get {tile bcjr_tile top bcjr_top} $level]
  set lef_file $::env(LEF)
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
  }
  source [file join $root_dir flow common kit.tcl]

  # The tile's pins all lie on its street edge, which is its south edge
  # in its own frame.
  if {$level eq "top"} {
    set spec_bits [spec_port_bits [file join $root_dir doc interface.rst]]
    set bumps_file $::env(BUMPS)
  } else {
    set spec_bits [spec_port_bits [file join $root_dir doc plan.rst] south]
  }

  read_lef $kit_tech_lef
  read_lef $lef_file
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no macro $design in $lef_file"
  }
  list 1 "$design from [file tail $lef_file] over [file tail $kit_tech_lef]"
}]
if {!$inputs_ok} {
  finish
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc dbu_of {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc routing_level {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

# Pin shapes by name, and the signal pins' directions
set pin_boxes [dict create]
set pin_directions [dict create]
set supply_types [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_types $name [$mterm getSigType]
  } else {
    dict set pin_directions $name [$mterm getIoType]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_boxes $name $box
    }
  }
}

# ===============================================================
# Outline and ports
# ===============================================================

set die_width  [$master getWidth]
set die_height [$master getHeight]

check outline {
  set ok [expr {[$master getType] eq "BLOCK" && $die_width == [dbu_of $width] && $die_height == [dbu_of $height]}]
  list $ok "[$master getType] [um $die_width] x [um $die_height] um, specification $width x $height"
}

check ports {
  set missing {}
  set wrong_direction {}
  dict for {bit properties} $spec_bits {
    if {![dict exists $pin_directions $bit]} {
      lappend missing $bit
    } elseif {[dict get $pin_directions $bit] ne [lindex $properties 0]} {
      lappend wrong_direction "$bit [dict get $pin_directions $bit]"
    }
  }
  set extra [lmap bit [dict keys $pin_directions] {
    if {[dict exists $spec_bits $bit]} continue
    set bit
  }]
  set problems {}
  foreach {names what} [list $missing missing $extra "not in the specification" $wrong_direction "wrong direction"] {
    if {$names ne {}} {
      lappend problems "[llength $names] $what ([some $names])"
    }
  }
  list [expr {$problems eq {}}] [expr {$problems eq {} ? "[dict size $spec_bits] signal pin bits as specified" \
                                                       : [join $problems {, }]}]
}

# ===============================================================
# Pin sides and layers
# ===============================================================

proc on_edge {box edge} {
  switch $edge {
    west  { return [expr {[$box xMin] == 0}] }
    east  { return [expr {[$box xMax] == $::die_width}] }
    south { return [expr {[$box yMin] == 0}] }
    north { return [expr {[$box yMax] == $::die_height}] }
  }
  error "no edge $edge"
}

check "pin sides" {
  set wrong {}
  set counts [dict create]
  dict for {bit properties} $spec_bits {
    set edge [lindex $properties 1]
    if {![dict exists $pin_boxes $bit]} {
      continue
    }
    set touches 0
    foreach box [dict get $pin_boxes $bit] {
      incr touches [on_edge $box $edge]
    }
    if {$touches} {
      dict incr counts $edge
    } else {
      lappend wrong "$bit not $edge"
    }
  }
  set summary [join [lmap {edge count} $counts {format "%s %d" $edge $count}] {, }]
  list [expr {$wrong eq {} && [dict size $counts] > 0}] [expr {$wrong eq {} ? $summary : [some $wrong]}]
}

check "signal layers" {
  set low [routing_level $lowest_signal]
  set high [routing_level $highest_signal]
  set used [dict create]
  set wrong {}
  dict for {name direction} $pin_directions {
    foreach box [dict get $pin_boxes $name] {
      set layer [$box getTechLayer]
      dict set used [$layer getName] 1
      set routing [$layer getRoutingLevel]
      if {$routing < $low || $routing > $high} {
        lappend wrong "$name on [$layer getName]"
      }
    }
  }
  list [expr {$wrong eq {}}] [expr {$wrong eq {} ? "[join [lsort [dict keys $used]] {, }] (allowed $lowest_signal to $highest_signal)" \
                                                 : [some $wrong]}]
}

check "supply pins" {
  set wrong {}
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supply_types $name] || [dict get $supply_types $name] ne $type} {
      lappend wrong "no $type pin $name"
      continue
    }
    set layers [lsort -unique [lmap box [dict get $pin_boxes $name] {[$box getTechLayer] getName}]]
    if {$layers ne $supply_layer} {
      lappend wrong "$name on $layers"
    }
  }
  list [expr {$wrong eq {}}] [expr {$wrong eq {} ? "VDD and VSS on $supply_layer only" : [join $wrong {, }]}]
}

# ===============================================================
# Obstructions
# ===============================================================

# Routing layers whose obstructions cover a region of the macro
proc blocked_layers {x1 y1 x2 y2} {
  set blocked {}
  foreach box [$::master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" &&
        [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      lappend blocked [$layer getName]
    }
  }
  return [lsort -unique $blocked]
}

set routing_layers [lmap layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  $layer getName
}]

if {$level eq "tile"} {

  # The tile blocks its own layers, and the top's broadcast runs over it
  # on M6, so nothing above the tile's signal layers may be blocked.
  check obstruction {
    set blocked [blocked_layers 0 0 $die_width $die_height]
    set own [lmap layer $routing_layers {
      if {[routing_level $layer] > [routing_level $highest_signal]} continue
      set layer
    }]
    set open [lmap layer $own {
      if {$layer in $blocked} continue
      set layer
    }]
    set above [lmap layer $blocked {
      if {$layer in $own} continue
      set layer
    }]
    list [expr {$open eq {} && $above eq {}}] \
      "whole outline blocked on [join $blocked {, }], open above: [expr {$above eq {} ? "yes" : "no, $above blocked"}][expr {$open eq {} ? "" : ", open on $open"}]"
  }

  finish
}

# ===============================================================
# Keep-out
# ===============================================================

lassign $keepout_um keepout_width keepout_height
set keepout_x [expr {$die_width - [dbu_of $keepout_width]}]
set keepout_y [expr {$die_height - [dbu_of $keepout_height]}]

check "keep-out blocked" {
  set blocked [blocked_layers $keepout_x $keepout_y $die_width $die_height]
  set open [lmap layer $routing_layers {
    if {$layer in $blocked} continue
    set layer
  }]
  list [expr {$open eq {}}] [format "%s x %s um, blocked on %s%s" $keepout_width $keepout_height \
    [join $blocked {, }] [expr {$open eq {} ? "" : ", open on [join $open {, }]"}]]
}

# A pin shape in the keep-out or on the die edges beside it
check "keep-out clear" {
  set inside {}
  dict for {name boxes} $pin_boxes {
    foreach box $boxes {
      if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
        lappend inside "$name on [[$box getTechLayer] getName] at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
  list [expr {$inside eq {}}] [expr {$inside eq {} ? "no pin in or along it" : "in or along it: [some $inside]"}]
}

# ===============================================================
# Bumps
# ===============================================================

# Every feed point of the sign-off configuration lies on a supply pin
# shape of its own net and layer.
check bumps {
  set handle [open $bumps_file]
  set net ""
  set points [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} {
      continue
    }
    if {$net ne "" && [regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
      dict lappend points $net [list $layer [dbu_of $x] [dbu_of $y]]
    }
  }
  close $handle
  if {[dict size $points] == 0} {
    error "no feed points in $bumps_file"
  }
  set off {}
  set counts {}
  dict for {net net_points} $points {
    lappend counts "$net [llength $net_points]"
    foreach point $net_points {
      lassign $point layer x y
      set landed 0
      foreach box [expr {[dict exists $pin_boxes $net] ? [dict get $pin_boxes $net] : {}}] {
        incr landed [expr {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] &&
                           [$box yMin] <= $y && $y <= [$box yMax]}]
      }
      if {!$landed} {
        lappend off "$net ($layer [um $x], [um $y])"
      }
    }
  }
  list [expr {$off eq {}}] [expr {$off eq {} ? "[join $counts {, }] feed points, each on a pin of its net" \
                                             : "[llength $off] feed points off their net's pins: [some $off]"}]
}

finish
