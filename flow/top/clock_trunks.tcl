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

# Routed, the top's trees came out about 11 ps faster at SS and 9 ps at FF
# than the estimates that the tree builder balanced (run r12). Each trunk's
# first stages are swapped to the slower threshold of the same footprint,
# which moves no wire. Every count of slowed stages is tried on every trunk,
# and the set that leaves the smallest worse skew of SS and FF is kept,
# since a slowed stage moves SS about three times as far as FF and only a
# mix of trunks comes near both. Returns the counts by trunk and the skews.
proc trim_clock_trunks {trunks slow_buffer} {
  set block [ord::get_db_block]
  set slow [[ord::get_db] findMaster $slow_buffer]

  # Stages of each trunk with their own masters
  set stages [dict create]
  set choices {{}}
  foreach trunk $trunks {
    lassign $trunk name area path count
    set insts {}
    for {set stage 0} {$stage < $count} {incr stage} {
      set inst [$block findInst clktrunk_${name}_$stage]
      if {$inst eq "NULL"} {
        error "no trunk stage clktrunk_${name}_$stage"
      }
      lappend insts [list $inst [$inst getMaster]]
    }
    dict set stages $name $insts
    set longer {}
    foreach choice $choices {
      for {set slowed 0} {$slowed <= $count} {incr slowed} {
        lappend longer [concat $choice [list $name $slowed]]
      }
    }
    set choices $longer
  }

  set best ""
  foreach choice $choices {
    dict for {name slowed} $choice {
      set index 0
      foreach pair [dict get $stages $name] {
        lassign $pair inst master
        $inst swapMaster [expr {$index < $slowed ? $slow : $master}]
        incr index
      }
    }
    read_constraints
    set skews [level_skews]
    if {$best eq "" || [worst_skew $skews] < [worst_skew [lindex $best 1]]} {
      set best [list $choice $skews]
    }
  }

  lassign $best choice skews
  dict for {name slowed} $choice {
    set index 0
    foreach pair [dict get $stages $name] {
      lassign $pair inst master
      $inst swapMaster [expr {$index < $slowed ? $slow : $master}]
      incr index
    }
  }
  read_constraints
  return $best
}

proc worst_skew {skews} {
  tcl::mathfunc::max {*}[lmap value [dict values $skews] {expr {abs($value)}}]
}
