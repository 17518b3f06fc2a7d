# ---------------------------------------------------------------
# clock_trunks.tcl  delay trunks ahead of the top's register trees
# ---------------------------------------------------------------

# The top's registers must see the clock as late as the tiles' registers,
# about 150 ps behind the tile pins. Each region of registers gets one
# chain of small buffers along a given path, from the clock net to a tap
# net that carries the region's clock pins, so that the delay is built once
# a region and away from the registers. The tree builder then builds each
# region's tree on its tap net and balances the chains' heads against the
# tile pins.
proc build_clock_trunks {clock_name trunks buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set clock_net [$block findNet $clock_name]
  set master [[ord::get_db] findMaster $buffer]
  if {$clock_net eq "NULL" || $master eq "NULL"} {
    error "no net $clock_name or no cell $buffer"
  }

  # Register clock pins by region, the first region that holds the cell
  set pins [dict create]
  foreach trunk $trunks {
    dict set pins [lindex $trunk 0] {}
  }
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set found ""
    foreach trunk $trunks {
      lassign $trunk name area
      lassign $area x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set found $name
        break
      }
    }
    if {$found eq ""} {
      error "[$inst getName] at $x $y lies in no trunk's region"
    }
    dict lappend pins $found $iterm
  }

  set taps {}
  foreach trunk $trunks {
    lassign $trunk name area path stages
    if {[llength [dict get $pins $name]] == 0} {
      error "trunk $name has no register"
    }

    # Stages evenly spaced along the path, the first at its start
    set lengths {0.0}
    set total 0.0
    foreach {x1 y1} [lrange $path 0 end-2] {x2 y2} [lrange $path 2 end] {
      if {$x2 eq ""} {
        break
      }
      set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
      lappend lengths $total
    }
    set input $clock_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set at [expr {$stages > 1 ? $total * $stage / ($stages - 1) : 0.0}]
      set segment 0
      while {$segment < [llength $lengths] - 2 && [lindex $lengths $segment+1] < $at} {
        incr segment
      }
      set start [lindex $lengths $segment]
      set span [expr {max([lindex $lengths $segment+1] - $start, 1e-9)}]
      lassign [lrange $path [expr {2 * $segment}] [expr {2 * $segment + 3}]] x1 y1 x2 y2
      set share [expr {($at - $start) / $span}]
      set x [expr {$x1 + ($x2 - $x1) * $share}]
      set y [expr {$y1 + ($y2 - $y1) * $share}]

      set inst [odb::dbInst_create $block $master clktrunk_${name}_$stage]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block clktrunk_${name}_${stage}_out]
      $output setSigType CLOCK
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
      set input $output
    }

    foreach iterm [dict get $pins $name] {
      $iterm disconnect
      $iterm connect $input
    }
    lappend taps [$input getName]
  }
  global_connect
  return $taps
}

# Clock pins of the top's registers by the trunk that feeds them, found by
# walking up the clock tree from each register to a trunk's stage
proc trunk_registers {} {
  set block [ord::get_db_block]
  set trunk_pins [dict create]
  foreach pin [get_pins [all_registers -clock_pins]] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "no clock pin $name in the database"
    }
    set net [$iterm getNet]
    set trunk ""
    while {$net ne "NULL" && $trunk eq ""} {
      if {[regexp {^clktrunk_(\w+)_\d+_out$} [$net getName] -> trunk]} {
        break
      }
      set driver ""
      foreach net_iterm [$net getITerms] {
        if {[$net_iterm isOutputSignal]} {
          set driver [$net_iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set net "NULL"
      foreach driver_iterm [$driver getITerms] {
        if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
          set net [$driver_iterm getNet]
        }
      }
    }
    if {$trunk ne ""} {
      dict lappend trunk_pins $trunk $name
    }
  }
  return $trunk_pins
}

# Routed, the top's trees came out about 11 ps faster at SS and 9 ps at FF
# than the estimates that the tree builder balanced (run r12). Each trunk's
# first stages are swapped to the slower threshold of the same footprint,
# which moves no wire. Each trunk takes the count of slowed stages that
# brings its own registers nearest the tiles' at the worse of SS and FF,
# so that every region, not only the top's mean, is balanced with the
# tiles. Returns the counts by trunk, the worst skew of a region and the
# skews of the top's mean.
proc trim_clock_trunks {trunks slow_buffer} {
  set block [ord::get_db_block]
  set slow [[ord::get_db] findMaster $slow_buffer]
  set registers [trunk_registers]

  set chosen [dict create]
  set worst_region 0.0
  foreach trunk $trunks {
    lassign $trunk name area path count
    if {![dict exists $registers $name]} {
      error "no register hangs on trunk $name"
    }
    set stages {}
    for {set stage 0} {$stage < $count} {incr stage} {
      set inst [$block findInst clktrunk_${name}_$stage]
      if {$inst eq "NULL"} {
        error "no trunk stage clktrunk_${name}_$stage"
      }
      lappend stages [list $inst [$inst getMaster]]
    }

    set best ""
    for {set slowed 0} {$slowed <= $count} {incr slowed} {
      slow_stages $stages $slowed $slow
      read_constraints
      set skew [worst_skew [level_skews [dict get $registers $name]]]
      if {$best eq "" || $skew < [lindex $best 1]} {
        set best [list $slowed $skew]
      }
    }
    lassign $best slowed skew
    slow_stages $stages $slowed $slow
    dict set chosen $name $slowed
    set worst_region [expr {max($worst_region, $skew)}]
  }
  read_constraints
  return [list $chosen $worst_region [level_skews]]
}

# The first count stages of a trunk on the slow master, the rest on their own
proc slow_stages {stages count slow} {
  set index 0
  foreach pair $stages {
    lassign $pair inst master
    $inst swapMaster [expr {$index < $count ? $slow : $master}]
    incr index
  }
}

proc worst_skew {skews} {
  tcl::mathfunc::max {*}[lmap value [dict values $skews] {expr {abs($value)}}]
}
