# ---------------------------------------------------------------
# grid_shapes.tcl  supply shapes and via arrays of a layout
# ---------------------------------------------------------------

# Writes one line a shape: net, kind (wire, via or pin), layer (the cut
# layer for a via), cut count, and the box in database units. A via line
# ends with the cuts that its cut classes count. Each hard block then
# gets a line of its own: name, master, orientation, origin and size.

# A bar cut counts as the cuts that its cut class gives, as the static
# drop analysis counts it.
proc cut_weight {layer width length} {
  foreach rule [$layer getTechLayerCutClassRules] {
    if {![$rule isCutsValid]} {
      continue
    }
    set rule_width [$rule getWidth]
    set rule_length [$rule getLength]
    foreach {across along} [list $width $length $length $width] {
      if {$across == $rule_width && (![$rule isLengthValid] || $along == $rule_length)} {
        return [$rule getNumCuts]
      }
    }
  }
  return 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]
puts $out "dbu [$block getDefUnits]"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name in $::env(ODB)"
  }

  # Straps, rails and via arrays
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        puts $out "$net_name wire [[$wire getTechLayer] getName] 0 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        continue
      }
      set cuts 0
      set weighted 0
      set cut_layer ""
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      lassign [$wire getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          incr weighted [cut_weight $layer [$box getDX] [$box getDY]]
          set cut_layer [$layer getName]
        } else {
          puts $out "$net_name wire [$layer getName] 0 [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]"
        }
      }
      puts $out "$net_name via $cut_layer $cuts [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $weighted"
    }
  }

  # Supply pins of hard blocks
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      error "[$inst getName] placed $orient"
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set y1 [$box yMin]
        set y2 [$box yMax]
        if {$orient eq "MX"} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        puts $out "$net_name pin [[$box getTechLayer] getName] 0 [expr {$x + [$box xMin]}] [expr {$y + $y1}] [expr {$x + [$box xMax]}] [expr {$y + $y2}] [$inst getName]"
      }
    }
  }
}

# Hard block placements
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out "block [$inst getName] [$master getName] [$inst getOrient] $x $y [$master getWidth] [$master getHeight]"
}
close $out
