# ---------------------------------------------------------------
# level_skew.tcl  clock arrival at tile registers against the top
# ---------------------------------------------------------------

# Both levels count their port budgets from the mean clock arrival at
# their own registers, so a tile whose mean lies off the top's moves every
# path across its pins by that much. The offset is held to the port
# register rule of sign-off on ASAP7, the smaller of 5% of the grade's
# functional period and 30 ps.
set clock_name      core_clk
set mode            func
set flat_load_only  1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set offset_limit_ps [expr {min(0.05 * $period, 30.0)}]

# ===============================================================
# Arrivals
# ===============================================================

# The arrival of each register's rising clock edge, midway between early
# and late, grouped by tile, with the top's own registers under top
set tile_names [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]]
set arrivals [dict create]
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set level [lindex [split [get_full_name $pin] /] 0]
  if {$level ni $tile_names} {
    set level top
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  dict lappend arrivals $level [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  list $count $mean [expr {sqrt($square / $count)}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set top_ok [check {top registers} {
  if {![dict exists $arrivals top]} {
    error "no register of the top on $clock_name"
  }
  lassign [statistics [dict get $arrivals top]] count top_mean deviation low high
  list 1 [format "%d registers, mean %.1f ps, %.1f to %.1f ps, deviation %.1f ps" $count $top_mean $low $high $deviation]
}]
if {!$top_ok} {
  finish
}

# ===============================================================
# Tiles
# ===============================================================

set worst 0.0
foreach tile_name $tile_names {
  check $tile_name {
    if {![dict exists $arrivals $tile_name]} {
      error "no register on $clock_name"
    }
    lassign [statistics [dict get $arrivals $tile_name]] count mean deviation low high
    set offset [expr {$mean - $top_mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    list [expr {abs($offset) <= $offset_limit_ps}] \
      [format "%+.1f ps from the top (at most %.0f), mean %.1f ps, %.1f to %.1f ps, deviation %.1f ps, %d registers" \
        $offset $offset_limit_ps $mean $low $high $deviation $count]
  }
}

puts [format "FIGURE level_skew_ps_%s %.1f" $corner $worst]
finish
