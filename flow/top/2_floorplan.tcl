# ---------------------------------------------------------------
# 2_floorplan.tcl  top outline, tiles, keep-out, rows, pins, regions
# ---------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/regions.tcl

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
set report [open $build/2_floorplan.rpt w]

# ===============================================================
# Design
# ===============================================================

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
foreach lib [kit_liberty SS] {
  read_liberty $lib
}
if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
  read_liberty $::env(TILE_LIB)
}
read_verilog $build/1_synth.v
link_design $design_top
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ===============================================================
# Outline, rows and tracks
# ===============================================================

# The tiles sit on the die edges, so the core spans the whole width. It
# stands one row inside the south and north edges, because the grid
# extends its vertical straps half a rail beyond the core.
lassign $die_size die_width die_height
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} {
    set row_height [microns [$site getHeight]]
  }
}
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# ===============================================================
# Tiles
# ===============================================================

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend tiles [list $index $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 2 * $tiles_per_row} {
  error "found [llength $tiles] tiles, expected [expr {2 * $tiles_per_row}]"
}

set master [[lindex $tiles 0 1] getMaster]
set tile_width [microns [$master getWidth]]
set tile_height [microns [$master getHeight]]

# The outline holds exactly two abutted rows, the street and the
# corner width, so a new tile abstract must move die_size.
lassign $keepout_size keepout_width keepout_height
set width_needed [expr {$tiles_per_row * $tile_width + $corner_width}]
set height_needed [expr {2 * $tile_height + $street_height}]
if {abs($width_needed - $die_width) > 0.001 || abs($height_needed - $die_height) > 0.001} {
  error "a $tile_width x $tile_height um tile needs a die of $width_needed x $height_needed um"
}

# North row west to east in R0, south row east to west in MX, so that
# both pin edges face the street and the scan chains snake.
set street_bottom $tile_height
set street_top [expr {$tile_height + $street_height}]
foreach entry $tiles {
  lassign $entry index inst
  if {$index < $tiles_per_row} {
    set x [expr {$index * $tile_width}]
    set y $street_top
    set orient R0
  } else {
    set x [expr {$die_width - ($index - $tiles_per_row + 1) * $tile_width}]
    set y 0
    set orient MX
  }
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIXED
}

# Chains 0 to 3 must leave each tile for the next one in the row order.
foreach chain $scan_tile_chains {
  foreach from [lrange $tiles 0 end-1] to [lrange $tiles 1 end] {
    set net [[[lindex $from 1] findITerm scan_out\[$chain\]] getNet]
    set sink [[lindex $to 1] findITerm scan_in\[$chain\]]
    if {$net eq "NULL" || [$sink getNet] ne $net} {
      error "scan chain $chain does not run from tile [lindex $from 0] to tile [lindex $to 0]"
    }
  }
}

# ===============================================================
# Keep-out
# ===============================================================

set keepout [list [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] \
                  $die_width $die_height]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
create_blockage -region $keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu $keepout_x1] [dbu $keepout_y1] \
      [dbu $keepout_x2] [dbu $keepout_y2]
  }
}

# ===============================================================
# Rows and taps
# ===============================================================

lassign $row_halo halo_x halo_y
cut_rows -endcap_master $kit_tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

# cut_rows clears only macros, so the rows under the keep-out and within
# the halo of it go by hand.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [dbu $keepout_x1] && [$box yMax] > [dbu [expr {$keepout_y1 - $halo_y}]]} {
    if {[$box xMin] < [dbu $keepout_x1]} {
      error "row [$row getName] crosses the keep-out edge"
    }
    odb::dbRow_destroy $row
  }
}

tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ===============================================================
# Pins
# ===============================================================

exclude_io_pin_region -region top:$keepout_x1-$keepout_x2
exclude_io_pin_region -region right:$keepout_y1-$keepout_y2

set side_regions [dict create \
  west  left:$street_bottom-$street_top \
  east  right:$street_top-$keepout_y1 \
  south bottom:0-$corner_width]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    lappend signal_ports [$bterm getName]
  }
}
set sided {}
foreach side $pin_sides {
  lassign $side edge layer patterns
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsearch -all -inline -glob $signal_ports $pattern]
  }
  set_io_pin_constraint -pin_names $names -region [dict get $side_regions $edge]
  set side_layer($edge) $layer
  set side_count($edge) [llength $names]
  lappend sided {*}$names
}

# core_clk takes the M7 track nearest the middle of the south edge.
lassign $clock_pin clock_layer clock_width clock_length
set middle [dbu [expr {$die_width / 2}]]
set clock_x 0
foreach x [[$block findTrackGrid [$tech findLayer $clock_layer]] getGridX] {
  if {abs($x - $middle) < abs($clock_x - $middle)} {
    set clock_x $x
  }
}
set clock_x [microns $clock_x]
place_pin -pin_name core_clk -layer $clock_layer -location [list $clock_x 0] \
  -pin_size [list $clock_width $clock_length] -force_to_die_boundary
lappend sided core_clk

foreach name $signal_ports {
  if {[lsearch -exact $sided $name] < 0} {
    error "port $name has no pin side"
  }
}

# A top built from patched sources takes release 1.2's pins from its pin
# plan, because the pin placer follows the netlist and would move them.
if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
  source $::env(PIN_PLAN)
} else {
  place_pins -hor_layers $side_layer(west) -ver_layers $side_layer(south) \
    -corner_avoidance $pin_corner_space -min_distance $pin_min_distance -min_distance_in_tracks
}

# ===============================================================
# Placement regions
# ===============================================================

# The control corner and the east end are fences: legalization keeps
# a fence's cells inside it and every other cell out. The registers join
# here, and the control logic that serves them alone before placement.
foreach {name box} [list \
  control [list 0 0 $corner_width $tile_height] \
  output  [list $keepout_x1 $street_top $die_width $keepout_y1]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}
set control_count 0
foreach inst [control_members $control_modules] {
  [$block findRegion control] addInst $inst
  incr control_count
}
set output_count 0
foreach inst [output_members] {
  [$block findRegion output] addInst $inst
  incr output_count
}

# ===============================================================
# Results
# ===============================================================

write_db $build/2_floorplan.odb

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set keepout_area [expr {$keepout_width * $keepout_height}]
set tile_area [expr {[llength $tiles] * $tile_width * $tile_height}]
set top_area [expr {$die_width * $die_height - $keepout_area - $tile_area}]

set row_area 0.0
set street_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  if {[$box yMin] >= [dbu $street_bottom] && [$box yMax] <= [dbu $street_top] && [$box xMin] == [$core xMin]} {
    incr street_rows
  }
}

report_line $report [format "die            %8.3f x %.3f um" $die_width $die_height]
report_line $report [format "core           %8.3f %.3f %.3f %.3f um" [microns [$core xMin]] \
  [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
report_line $report [format "keep-out       %8.3f %.3f %.3f %.3f um" {*}$keepout]
report_line $report [format "tile           %8.3f x %.3f um" $tile_width $tile_height]
foreach entry $tiles {
  lassign $entry index inst
  set box [$inst getBBox]
  report_line $report [format "%-14s %8.3f %.3f %s" [string map {\\ {}} [$inst getName]] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
report_line $report [format "core less keep-out %8.1f um2" [expr {$core_area - $keepout_area}]]
report_line $report [format "top region     %8.1f um2" $top_area]
report_line $report [format "top rows       %8.1f um2" $row_area]
report_line $report [format "street rows    %8d" $street_rows]
report_line $report [format "control        %8d  registers of %s" $control_count [join $control_modules {, }]]
report_line $report [format "output         %8d  llr registers and buffers" $output_count]
foreach edge {west east south} {
  report_line $report [format "pins %-9s %8d  on %s" $edge $side_count($edge) $side_layer($edge)]
}
report_line $report [format "core_clk       %8.3f 0 on %s" $clock_x $clock_layer]
report_top_cells $report
close $report
