# ---------------------------------------------------------------
# check_floorplan.tcl  placed design against floorplan and scan targets
# ---------------------------------------------------------------

# Targets
set street_max_um        12.0
set aspect_range         {1.8 2.2}
set keepout_um           {40.0 40.0}
set flat_utilization_min 68.0
set tile_count           12
set tile_top_layer       M5
set top_top_layer        M7

set checks_dir [file dirname [file normalize [info script]]]
set flow_dir   [file join [file dirname $checks_dir] flow]
set passed 0
set failed 0

# Runs body in the global scope, which returns {ok detail}. A body that
# cannot run (a missing file, object or setting) fails.
proc check {name body} {
  if {[catch {uplevel #0 $body} result]} {
    set result [list 0 "cannot check: $result"]
  }
  lassign $result ok detail
  incr ::[expr {$ok ? "passed" : "failed"}]
  puts [format "%s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  return $ok
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# First few names of a list, for a failure line
proc some {names} {
  set shown [string map {\\ {}} [lrange $names 0 4]]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown {, }]
}

# ===============================================================
# Inputs
# ===============================================================

set inputs_ok [check inputs {
  set level $::env(LEVEL)
  if {$level ni {tile top}} {
    error "LEVEL is $level, not tile or top"
  }
  set def_file $::env(DEF)
  set settings_file [file join $flow_dir $level settings.tcl]
  if {[info exists ::env(SETTINGS)]} {
    set settings_file $::env(SETTINGS)
  }
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
  }
  set lefs {}
  set needed [list $def_file $settings_file]
  if {$level eq "top"} {
    lappend lefs $::env(TILE_LEF)
    lappend needed $::env(TILE_LEF) $::env(TILE_DEF)
  }
  foreach file $needed {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  source $settings_file
  source [file join $flow_dir common kit.tcl]
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $lefs] {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  list 1 "$level [file tail $def_file] with [file tail $settings_file]"
}]
if {!$inputs_ok} {
  finish
}

# ===============================================================
# Scan tracing
# ===============================================================

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst pins} {
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net on $pins"
}

# Scan inputs and ports that a net reaches through repeaters. A sink is a
# flop's SI or a tile's scan_in[k], with the pins that carry the chain on.
# A long hop between regions can take a string of slew buffers: the grade's
# top has one of 8, from the collector to the snapshot crossing, so the
# search goes 32 repeaters deep.
proc chain_sinks {net} {
  set sinks {}
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && $nets ne {}} {incr depth} {
    set next_nets {}
    foreach net $nets {
      lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        } elseif {$pin eq "SI"} {
          lappend sinks [list $inst {QN Q} SI]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend sinks [list $inst "scan_out\[$index\]" $index]
        } elseif {[is_repeater $inst]} {
          lappend next_nets [output_net $inst Y]
        }
      }
    }
    set nets $next_nets
  }
  return [list $sinks $ports]
}

# Elements of a chain, a flop's name or a tile's name with its chain index
proc trace_chain {input_name output_name} {
  set port [[ord::get_db_block] findBTerm $input_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no port $input_name"
  }
  set net [$port getNet]
  set elements {}
  while {1} {
    lassign [chain_sinks $net] sinks ports
    if {[llength $sinks] > 1} {
      error "$input_name forks at net [$net getName]"
    }
    if {$sinks eq {}} {
      if {$output_name ni $ports} {
        error "$input_name ends at net [$net getName], not at $output_name"
      }
      return $elements
    }
    lassign [lindex $sinks 0] inst pins key
    set element [expr {$key eq "SI" ? [$inst getName] : [list [$inst getName] $key]}]
    if {$element in $elements} {
      error "$input_name loops at [$inst getName]"
    }
    lappend elements $element
    set net [output_net $inst $pins]
  }
}

# Port that a flop's clock comes from, through repeaters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[$net getBTerms] ne {}} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {$driver ne "" && [is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Chains are {input output clock}, with no clock for a chain through the
# tiles. Sets elements, lengths and problems in the caller.
proc trace_chains {chains} {
  upvar elements elements lengths lengths problems problems
  set elements {}
  set lengths {}
  set problems {}
  set wrong_clock {}
  foreach chain $chains {
    lassign $chain input_name output_name clock
    if {[catch {trace_chain $input_name $output_name} chain_elements]} {
      lappend problems $chain_elements
      continue
    }
    lappend lengths [llength $chain_elements]
    lappend elements {*}$chain_elements
    foreach element $chain_elements {
      set inst [[ord::get_db_block] findInst $element]
      if {$clock ne "" && [llength $element] == 1 && [clock_root $inst] ne $clock} {
        lappend wrong_clock "$element ($input_name)"
      }
    }
  }
  if {$wrong_clock ne {}} {
    lappend problems "[llength $wrong_clock] on another clock ([some $wrong_clock])"
  }
}

# A spare flop stays off the chains until an ECO puts it to use. Only an
# instance named spare_* whose outputs are all open counts as one.
proc is_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Every register but the spares a scan flop on exactly one chain. Sets
# spare_flops in the caller.
proc check_coverage {elements} {
  upvar spare_flops spare_flops
  set spare_flops 0
  set on_chain [dict create]
  foreach element $elements {
    dict incr on_chain $element
  }
  set twice [dict keys [dict filter $on_chain script {element count} {expr {$count > 1}}]]
  set not_scan {}
  set missed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    } elseif {[is_spare $inst]} {
      incr spare_flops
    } elseif {[$inst findITerm SI] eq "NULL"} {
      lappend not_scan [$inst getName]
    } elseif {![dict exists $on_chain [$inst getName]]} {
      lappend missed [$inst getName]
    }
  }
  set problems {}
  foreach {names what} [list $not_scan "not scan flops" $missed "on no chain" $twice "on two chains"] {
    if {$names ne {}} {
      lappend problems "[llength $names] $what ([some $names])"
    }
  }
  return $problems
}

# ===============================================================
# Layers and area
# ===============================================================

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

# Highest layer of the settings' ranges (such as M2-M5), signal pins and
# signal wires, against the limit
proc check_routing_layers {top_layer ranges} {
  set block [ord::get_db_block]
  set settings_level 0
  foreach range $ranges {
    set settings_level [expr {max($settings_level, [layer_level [lindex [split $range -] end]])}]
  }
  set pin_level 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set wire_level 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      $decoder begin [$net getWire]
      while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set wire_level [expr {max($wire_level, [[$decoder getLayer] getRoutingLevel])}]
      }
    }
  }
  set limit [layer_level $top_layer]
  set ok [expr {max($settings_level, $pin_level, $wire_level) <= $limit}]
  list $ok [format "settings M%d, pins M%d, wires %s (limit %s)" $settings_level $pin_level \
    [expr {$wire_level ? "M$wire_level" : "not routed"}] $top_layer]
}

# Cell area with taps, fill, decap and hardened blocks left out, in um2
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} &&
        ![string match ENDCAP* [$master getType]]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}

# ===============================================================
# Tile
# ===============================================================

if {$level eq "tile"} {

  # The DEF keeps no core, so the rows stand for it
  check outline {
    lassign $die_size width height
    set core [$block getCoreArea]
    set margins [list [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]] \
                      [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]]]
    set ok [expr {[$die xMin] == 0 && [$die yMin] == 0 && [um [$die xMax]] == [format %.3f $width] &&
                  [um [$die yMax]] == [format %.3f $height] && $margins eq [lmap margin $core_margin {format %.3f $margin}]}]
    list $ok "die [um [$die dx]] x [um [$die dy]] um with margins $margins, set $width x $height with [join $core_margin]"
  }

  # Every signal pin on the south edge, the inputs west of the outputs
  check "pin edge" {
    set off_edge {}
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$bterm getBBox]
      if {[$bterm getBPins] eq {} || [$box yMin] != [$die yMin]} {
        lappend off_edge [$bterm getName]
      }
      set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "outputs" : "inputs"}]
      lappend $direction [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
    }
    list [expr {$off_edge eq {}}] [expr {$off_edge eq {} ? "[llength [concat $inputs $outputs]] pins on the south edge" \
                                                         : "not on the south edge: [some $off_edge]"}]
  }

  check "pin order" {
    lassign [lindex [lsort -integer -index 0 $inputs] end] input_x input_name
    lassign [lindex [lsort -integer -index 0 $outputs] 0] output_x output_name
    list [expr {$input_x < $output_x}] \
      "inputs end at [um $input_x] ($input_name), outputs start at [um $output_x] ($output_name)"
  }

  check "supply pins" {
    set layers {}
    foreach name {VDD VSS} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getBPins] eq {}} {
        error "no $name pin"
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    list [expr {$layers eq $tile_top_layer && $supply_pin_layer eq $tile_top_layer}] \
      "VDD and VSS on $layers, setting $supply_pin_layer"
  }

  check "routing layers" {
    check_routing_layers $tile_top_layer $routing_layers
  }

  check "scan chains" {
    if {[llength $scan_chains] != 4} {
      error "[llength $scan_chains] chains in the settings, not 4"
    }
    trace_chains $scan_chains
    list [expr {$problems eq {}}] [expr {$problems eq {} ? "4 chains of [join $lengths {, }] flops" : [join $problems {, }]}]
  }

  check "scan coverage" {
    set problems [check_coverage $elements]
    list [expr {$problems eq {}}] [expr {$problems eq {} ? "[llength $elements] flops, each on one chain, and $spare_flops spare flops" : [join $problems {, }]}]
  }

  check utilization {
    lassign $utilization_band low high
    set core [$block getCoreArea]
    set percent [expr {100.0 * [cell_area $block] * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
    list [expr {$percent >= $low && $percent <= $high}] [format "%.2f %% of the core, band %s to %s %%" $percent $low $high]
  }

  finish
}

# ===============================================================
# Top
# ===============================================================

# Tiles by index
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [regexp {\[(\d+)\\?\]$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}

check outline {
  lassign $die_size width height
  set ok [expr {[$die xMin] == 0 && [$die yMin] == 0 && [um [$die xMax]] == [format %.3f $width] &&
                [um [$die yMax]] == [format %.3f $height]}]
  list $ok "die [um [$die dx]] x [um [$die dy]] um, set $width x $height"
}

check "aspect ratio" {
  lassign $aspect_range low high
  set ratio [expr {[$die dx] / double([$die dy])}]
  list [expr {$ratio >= $low && $ratio <= $high}] [format "%.2f, width over height %s to %s" $ratio $low $high]
}

# North row u_tile[0..5] west to east in R0, south row u_tile[6..11]
# east to west in MX, so that both pin edges face the street
check "tile rows" {
  if {[dict size $tiles] != $tile_count} {
    error "[dict size $tiles] tiles, not $tile_count"
  }
  set half [expr {$tile_count / 2}]
  set north_box [[dict get $tiles 0] getBBox]
  set south_box [[dict get $tiles $half] getBBox]
  set wrong {}
  set widest_gap 0
  dict for {index inst} $tiles {
    set box [$inst getBBox]
    set north [expr {$index < $half}]
    set row_box [expr {$north ? $north_box : $south_box}]
    if {[$inst getOrient] ne [expr {$north ? "R0" : "MX"}] || [$box yMin] != [$row_box yMin]} {
      lappend wrong "u_tile\[$index\] [$inst getOrient]"
    }
    if {$index % $half > 0} {
      set previous [[dict get $tiles [expr {$index - 1}]] getBBox]
      set gap [expr {$north ? [$box xMin] - [$previous xMax] : [$previous xMin] - [$box xMax]}]
      if {$gap < 0} {
        lappend wrong "u_tile\[$index\] out of order"
      }
      set widest_gap [expr {max($widest_gap, $gap)}]
    }
  }
  if {[$north_box yMin] < [$south_box yMax]} {
    lappend wrong "north row below the south row"
  }
  list [expr {$wrong eq {}}] [expr {$wrong eq {} ? "u_tile\[0..5\] north R0, u_tile\[6..11\] south MX" : [some $wrong]}]
}

# The street, and any gap between neighbours in a row, is a plain channel
check street {
  set street [expr {[$north_box yMin] - [$south_box yMax]}]
  set limit [expr {round($street_max_um * $dbu)}]
  list [expr {$street <= $limit && $widest_gap <= $limit}] \
    "street [um $street] um, widest gap in a row [um $widest_gap] um (limit $street_max_um)"
}

# Keep-out at the north-east corner of the die
lassign $keepout_um keepout_width keepout_height
set keepout_x [expr {[$die xMax] - round($keepout_width * $dbu)}]
set keepout_y [expr {[$die yMax] - round($keepout_height * $dbu)}]

proc covers_keepout {box} {
  return [expr {[$box xMin] <= $::keepout_x && [$box yMin] <= $::keepout_y &&
                [$box xMax] >= [$::die xMax] && [$box yMax] >= [$::die yMax]}]
}

# A box in the keep-out or on the die edges beside it
proc reaches_keepout {box} {
  return [expr {[$box xMax] > $::keepout_x && [$box yMax] > $::keepout_y}]
}

check "keep-out blocked" {
  set placement 0
  foreach blockage [$block getBlockages] {
    incr placement [expr {![$blockage isSoft] && [covers_keepout [$blockage getBBox]]}]
  }
  set open_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set blocked 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        incr blocked [expr {[$box getTechLayer] eq $layer && [covers_keepout $box]}]
      }
      if {!$blocked} {
        lappend open_layers [$layer getName]
      }
    }
  }
  list [expr {$placement && $open_layers eq {}}] \
    [format "%s x %s um, placement %s, routing %s" $keepout_width $keepout_height \
      [expr {$placement ? "blocked" : "open"}] [expr {$open_layers eq {} ? "blocked on every routing layer" : "open on $open_layers"}]]
}

check "keep-out clear" {
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [reaches_keepout [$inst getBBox]]} {
      lappend inside [$inst getName]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[reaches_keepout $box] && [$bterm getName] ni $inside} {
          lappend inside [$bterm getName]
        }
      }
    }
  }
  list [expr {$inside eq {}}] [expr {$inside eq {} ? "no cell or pin" : "in or along it: [some $inside]"}]
}

check "pin sides" {
  set wrong {}
  set counts [dict create west 0 east 0 south 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    } elseif {[string match smp_* $name]} {
      set side west
      set ok [expr {[$box xMin] == [$die xMin]}]
    } elseif {[string match llr_* $name]} {
      set side east
      set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $keepout_y}]
    } elseif {[regexp {^(apb_.*|core_clk|core_rst_n|scan_.*)$} $name]} {
      set side south
      set ok [expr {[$box yMin] == [$die yMin]}]
    } else {
      set side "on any side"
      set ok 0
    }
    if {[$bterm getBPins] eq {} || !$ok} {
      lappend wrong "$name not $side"
    } else {
      dict incr counts $side
    }
  }
  list [expr {$wrong eq {}}] [expr {$wrong eq {} ? [format "west %d, east %d, south %d" {*}[dict values $counts]] : [some $wrong]}]
}

check "routing layers" {
  check_routing_layers $top_top_layer $routing_layers
}

# Four chains through the tiles in series, then one for each clock of the top
check "scan chains" {
  set chains [lmap index $scan_tile_chains {list "scan_in\[$index\]" "scan_out\[$index\]" ""}]
  lappend chains {*}$scan_chains
  if {[llength $chains] != 6} {
    error "[llength $chains] chains in the settings, not 6"
  }
  trace_chains $chains
  set tile_passes [llength [lsort -unique [lsearch -all -inline -regexp $elements { \d+$}]]]
  if {$tile_passes != $tile_count * 4} {
    lappend problems "$tile_passes of [expr {$tile_count * 4}] tile chains passed"
  }
  list [expr {$problems eq {}}] [expr {$problems eq {} ? "6 chains of [join $lengths {, }] tile chains or flops" \
                                                       : [join $problems {, }]}]
}

check "scan coverage" {
  set problems [check_coverage $elements]
  list [expr {$problems eq {}}] [expr {$problems eq {} ? "every top flop and tile chain on one chain, and $spare_flops spare flops" : [join $problems {, }]}]
}

# The figure comes from its own script, which CI also runs alone
check "flat utilization" {
  set ::env(TOP_DEF) $def_file
  set ::env(MIN_PCT) $flat_utilization_min
  set failed_run [catch {exec openroad -exit -no_init -no_splash [file join $checks_dir flat_utilization.tcl] 2>@1} output]
  if {![regexp -line {^(PASS|FAIL|OPEN) +flat utilization +(.*)$} $output -> verdict detail]} {
    error "flat_utilization.tcl gave no verdict: [lindex [split [string trim $output] \n] end]"
  }
  # OPEN is a miss that the pending list holds, which the script has checked
  if {$verdict eq "OPEN"} {
    set detail "open, $detail"
  }
  list [expr {$verdict in {PASS OPEN} && !$failed_run}] $detail
}

finish
