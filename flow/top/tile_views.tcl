# ---------------------------------------------------------------
# tile_views.tcl  tile views, clock arrival at tiles, LLR return
# ---------------------------------------------------------------

# TILE_LIB names the slow view, and the other corners' views lie beside it.
proc tile_liberty {corner} {
  set file [regsub {_SS\.lib$} $::env(TILE_LIB) _$corner.lib]
  if {![file exists $file]} {
    error "no tile view for corner $corner: $file"
  }
  return $file
}

proc read_tile_liberty {corners} {
  foreach corner $corners {
    read_liberty -corner $corner [tile_liberty $corner]
  }
}

# Mean latency of the tile's registers from its clock pin, in ps: the
# midpoint of the view's min and max clock tree path at a pin slew of
# slew_ps, from the tables' rising edge.
proc tile_insertion_delay {corner slew_ps} {
  set file [open [tile_liberty $corner]]
  set lines [split [read $file] \n]
  close $file

  # Slew index of each table template
  set indexes [dict create]
  set template ""
  foreach line $lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> name]} {
      set template $name
    } elseif {$template ne "" && [regexp {index_1\("([^"]*)"\)} $line -> index]} {
      dict set indexes $template [split $index ,]
      set template ""
    }
  }

  # Rising tables of the clock pin's clock tree paths
  set delays [dict create]
  set in_clock_pin 0
  set type ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin_name]} {
      set in_clock_pin [expr {$pin_name eq "core_clk"}]
    } elseif {!$in_clock_pin} {
      continue
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> type]} {
      set table ""
    } elseif {$type ne "" && [regexp {cell_rise\((\w+)\)} $line -> table]} {
    } elseif {$table ne "" && [regexp {values\("([^"]*)"\)} $line -> values]} {
      dict set delays $type [interpolate [dict get $indexes $table] [split $values ,] $slew_ps]
      set type ""
      set table ""
    }
  }
  if {[dict size $delays] != 2} {
    error "no clock tree paths on core_clk in [tile_liberty $corner]"
  }
  return [expr {([dict get $delays min] + [dict get $delays max]) / 2.0}]
}

# Linear between the two nearest points of a table, and beyond its ends
proc interpolate {indexes values x} {
  set last [expr {[llength $indexes] - 2}]
  set i 0
  while {$i < $last && $x > [lindex $indexes [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $indexes $i]
  set x1 [lindex $indexes [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# Rising arrival at a pin, midway between early and late, in ps
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival at the tiles' registers at one corner, in ps
proc tile_register_mean {corner} {
  set tile_means {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == bcjr_tile" *] -filter "name == core_clk"] {
    set slew [get_property $pin slew_max]
    lappend tile_means [expr {[rise_arrival $pin $corner] + [tile_insertion_delay $corner $slew]}]
  }
  return [expr {[tcl::mathop::+ {*}$tile_means] / [llength $tile_means]}]
}

# Mean arrival at the tiles' registers less that at the top's registers,
# by corner, in ps. With a list of register clock pins, only those count
# on the top's side.
proc level_skews {{pins {}}} {
  set skews [dict create]
  dict for {corner latencies} [::clock_arrival::sinks core_clk] {
    set values {}
    dict for {pin latency} $latencies {
      if {$pins eq {} || [get_full_name $pin] in $pins} {
        lappend values $latency
      }
    }
    if {$values eq {}} {
      error "no register of the given set at $corner"
    }
    set top_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set skews $corner [expr {[tile_register_mean $corner] - $top_mean}]
  }
  return $skews
}

# Mean arrival at each tile's registers, its clock pin's arrival and the
# tile's own latency, against the mean arrival at the top's registers.
# Returns the largest offset of a tile from the top's mean, in ps.
proc report_tile_clock {report} {
  set top_means [dict create]
  dict for {corner latencies} [::clock_arrival::sinks core_clk] {
    set values [dict values $latencies]
    dict set top_means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set worst 0.0
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    if {![dict exists $top_means $corner]} {
      error "no propagated core_clk arrival at the top's registers at $corner"
    }
    set top_mean [dict get $top_means $corner]
    set tile_means {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == bcjr_tile" *] -filter "name == core_clk"] {
      set arrival [rise_arrival $pin $corner]
      set slew [get_property $pin slew_max]
      set inside [tile_insertion_delay $corner $slew]
      set mean [expr {$arrival + $inside}]
      lappend tile_means $mean
      report_line $report [format "tile clock %-4s %-12s pin %6.1f + tile %6.1f = %6.1f ps, %+6.1f from the top" \
        $corner [get_full_name [$pin instance]] $arrival $inside $mean [expr {$mean - $top_mean}]]
      if {abs($mean - $top_mean) > abs($worst)} {
        set worst [expr {$mean - $top_mean}]
      }
    }
    set tile_mean [expr {[tcl::mathop::+ {*}$tile_means] / [llength $tile_means]}]
    report_line $report [format "tile clock %-4s top registers %6.1f, tile registers %6.1f (%6.1f to %6.1f), skew %+6.1f ps" \
      $corner $top_mean $tile_mean [tcl::mathfunc::min {*}$tile_means] [tcl::mathfunc::max {*}$tile_means] \
      [expr {$tile_mean - $top_mean}]]
  }
  return $worst
}

# Worst setup and hold slack from the tiles' LLR outputs to the collector
# register at the east end, at each loaded corner
proc report_llr_return {report paths_file} {
  set outputs [get_pins -of_objects [get_cells -filter "ref_name == bcjr_tile" *] -filter "name =~ llr_*"]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {side name} {max setup min hold} {
      set paths [find_timing_paths -from $outputs -path_delay $side -corner $corner -group_path_count 1]
      if {$paths eq {}} {
        error "no $name path from the tiles' llr outputs at $corner"
      }
      report_line $report [format "llr return %-5s %-4s %8.1f ps" $name $corner \
        [get_property [lindex $paths 0] slack]]
    }
  }
  report_checks -from $outputs -path_delay max -corner SS -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $paths_file
}
