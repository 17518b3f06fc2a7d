#!/usr/bin/env tclsh
# ---------------------------------------------------------------
# bump_sources.tcl  supply feed points of the top's bumps
# ---------------------------------------------------------------

# Prints the [power] sources of the top's sign-off configuration:
#   tclsh flow/top/bump_sources.tcl

source [file join [file dirname [file normalize [info script]]] settings.tcl]
lassign $die_size die_width die_height
lassign $keepout_size keepout_width keepout_height
lassign $m9_straps m9_layer m9_width m9_pitch m9_pair m9_offset

# Bump grid
# The grid is centred on the die. Bumps alternate VDD and VSS in both
# directions, so each rail's nearest bumps are 56.6 um apart.
set columns  [expr {int(floor(($die_width  - $bump_pad) / $bump_pitch)) + 1}]
set rows     [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set first_x  [expr {($die_width  - ($columns - 1) * $bump_pitch) / 2}]
set first_y  [expr {($die_height - ($rows    - 1) * $bump_pitch) / 2}]
set keepout_x [expr {$die_width - $keepout_width}]
set keepout_y [expr {$die_height - $keepout_height}]

# M9 strap centres of each rail, as the grid places them
set strap_x(VDD) {}
set strap_x(VSS) {}
for {set x $m9_offset} {$x + $m9_width / 2 <= $die_width} {set x [expr {$x + $m9_pitch}]} {
  lappend strap_x(VDD) $x
  set vss [expr {$x + $m9_pair}]
  if {$vss + $m9_width / 2 <= $die_width} {
    lappend strap_x(VSS) $vss
  }
}

# The straps run one row inside the die's south and north edges. Beside the
# keep-out they stop short of its wider copy (3_pdn.tcl), where a pad that
# reaches past the strap's end feeds only the part under it.
set strap_bottom [expr {$strap_end_margin}]
set strap_top    [expr {$die_height - $strap_end_margin}]
set cut_x        [expr {$keepout_x - $wide_halo - $wide_spacing}]
set cut_y        [expr {$keepout_y - $wide_halo - $wide_spacing}]

# Feed points across each pad, on the straps of its rail
set half [expr {$bump_pad / 2}]
set points(VDD) {}
set points(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    if {$x + $half > $keepout_x && $y + $half > $keepout_y} {
      continue
    }
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    foreach strap $strap_x($net) {
      if {abs($strap - $x) > $half} {
        continue
      }
      for {set offset -$half} {$offset <= $half} {set offset [expr {$offset + $bump_feed_step}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y < $strap_bottom || $point_y > $strap_top} {
          continue
        }
        if {$strap + $m9_width / 2 > $cut_x && $point_y > $cut_y} {
          continue
        }
        lappend points($net) [format {["%s", %.3f, %.3f]} $m9_layer $strap $point_y]
      }
    }
  }
}

foreach net {VDD VSS} {
  puts "sources.$net = \["
  puts "    [join $points($net) ",\n    "],"
  puts "\]"
}
