# ---------------------------------------------------------------
# flat_utilization.tcl  cell area of both levels over the top core
# ---------------------------------------------------------------

set keepout_um {40.0 40.0}

proc fail {text} {
  puts "FAIL  flat utilization  $text"
  exit 1
}

# Cell area with taps, fill, decap and hardened blocks left out, in um2
proc cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [string match ENDCAP* [$master getType]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return [expr {$area / $dbu / $dbu}]
}

# ===============================================================
# Inputs
# ===============================================================

foreach name {TOP_DEF TILE_DEF TILE_LEF MIN_PCT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(TOP_DEF) $::env(TILE_DEF) $::env(TILE_LEF)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common kit.tcl]

# ===============================================================
# Tile cells
# ===============================================================

# The tile's DEF goes into a database of its own beside the top's
set tile_db [odb::dbDatabase_create]
odb::read_lef $tile_db $kit_tech_lef
foreach lef $kit_cell_lefs {
  odb::read_lef $tile_db $lef
}
set tile_block [[odb::read_def [$tile_db getTech] $::env(TILE_DEF)] getBlock]
set tile_area [cell_area $tile_block]
set tile_die [$tile_block getDieArea]

# ===============================================================
# Top cells and tiles
# ===============================================================

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(TILE_LEF)] {
  read_lef $lef
}
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_area [cell_area $block]

set tiles 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq [$tile_block getName]} {
    if {[$master getWidth] != [$tile_die dx] || [$master getHeight] != [$tile_die dy]} {
      fail "the tile DEF is [expr {[$tile_die dx] / double($dbu)}] x [expr {[$tile_die dy] / double($dbu)}] um,\
        the abstract in the top [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um"
    }
    incr tiles
  }
}
if {$tiles == 0} {
  fail "no instance of [$tile_block getName] in the top"
}

# ===============================================================
# Core less keep-out
# ===============================================================

# The DEF keeps no core, and the tiles reach the die edges past the
# rows, so the core is taken as the box around rows and tiles.
set boxes {}
foreach row [$block getRows] {
  lappend boxes [$row getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
if {$boxes eq {}} {
  fail "no rows or tiles in the top"
}
set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]

set die [$block getDieArea]
lassign $keepout_um keepout_width keepout_height
set keepout_x [expr {max($x1, [$die xMax] - round($keepout_width * $dbu))}]
set keepout_y [expr {max($y1, [$die yMax] - round($keepout_height * $dbu))}]
set keepout_area [expr {max(0, $x2 - $keepout_x) * double(max(0, $y2 - $keepout_y))}]
set free_area [expr {(($x2 - $x1) * double($y2 - $y1) - $keepout_area) / $dbu / $dbu}]

# ===============================================================
# Figure
# ===============================================================

set percent [expr {100.0 * ($tiles * $tile_area + $top_area) / $free_area}]
puts [format "tile cells          %10.2f um2 each, %d tiles" $tile_area $tiles]
puts [format "top cells           %10.2f um2" $top_area]
puts [format "core less keep-out  %10.2f um2" $free_area]
puts [format "FIGURE flat_utilization_pct %.2f" $percent]
# A miss may stand as the row flat_utilization of the pending list, and
# such a row must go once the figure is met.
set listed 0
set pending_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  # A row's reason is free text, so only its first word is read.
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\S+)} $line -> key] && $key eq "flat_utilization"} {
      set listed 1
    }
  }
  close $channel
}

if {$percent < $::env(MIN_PCT) && $listed} {
  puts [format "OPEN  flat utilization  %.2f %% is under %s %%, listed in signoff/pending" $percent $::env(MIN_PCT)]
  exit 0
}
if {$percent < $::env(MIN_PCT)} {
  fail [format "%.2f %% is under %s %%" $percent $::env(MIN_PCT)]
}
if {$listed} {
  fail [format "%.2f %% meets %s %%, so its row in signoff/pending must be removed" $percent $::env(MIN_PCT)]
}
puts [format "PASS  flat utilization  %.2f %%, at least %s %%" $percent $::env(MIN_PCT)]
exit 0
