# ---------------------------------------------------------------
# loop_slack.tcl  worst slack of every recursion loop at SS
# ---------------------------------------------------------------

# Each engine's two state registers, 4 states of 9 bits, by their names
# inside the tile
set tile_count      12
set loops           {forward u_forward.metric[* backward u_backward.metric[*}
set loop_registers  36

# The table is made from setup in func mode at the slow corner.
set mode            func
set corner          SS
set flat_load_only  1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set table_file [setting LOOP_TABLE [file join $report_dir loop_slack.rst]]
set run_name   [expr {[info exists ::env(LOOP_RUN)] ? $::env(LOOP_RUN) : ""}]
set paths_file [file join $report_dir loop_paths.rpt]
file delete $paths_file

# ===============================================================
# Loops
# ===============================================================

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Names inside the tile, without the tile's own path
proc local_name {tile name} {
  string range $name [string length $tile/] end
}

set rows {}
for {set index 0} {$index < $tile_count} {incr index} {
  set tile "u_tile\[$index\]"
  foreach {loop pattern} $loops {
    check "$tile $loop" {
      set state {}
      foreach cell [get_cells -quiet $tile/$pattern] {
        if {[dict exists $registers [get_full_name $cell]]} {
          lappend state $cell
        }
      }
      if {[llength $state] != $loop_registers} {
        error "[llength $state] registers named $tile/$pattern, not $loop_registers"
      }
      set path [lindex [find_timing_paths -from $state -to $state -path_delay max] 0]
      if {$path eq ""} {
        error "no path from the $loop state register back to itself"
      }
      set slack [get_property $path slack]
      set start [get_full_name [[get_property $path startpoint] instance]]
      set end   [get_full_name [[get_property $path endpoint] instance]]

      # A new path search frees the paths of the last one, so the report
      # comes after the path's properties are read.
      report_checks -from $state -to $state -path_delay max -fields {slew capacitance fanout} -digits 1 >> $paths_file
      lappend rows [list $tile $loop [format %.1f $slack] [local_name $tile $start] [local_name $tile $end]]
      list [expr {$slack >= 0}] [format "%.1f ps from %s to %s" $slack $start $end]
    }
  }
}

# ===============================================================
# Table
# ===============================================================

set found [llength $rows]
if {$found} {
  set worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
  puts [format "FIGURE loop_slack_worst_ps %.1f" $worst]
}

# A reStructuredText table with the first row as its header
proc rst_table {rows} {
  set widths [lmap cell [lindex $rows 0] {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  join $lines \n
}

set inputs [list {Level Netlist Parasitics} \
  [list top [relative $top_netlist] [relative $top_spef]] \
  [list tile [relative $tile_netlist] [relative $tile_spef]]]

# Register names end in an underscore, so they are set as literals.
set loop_rows [list {Engine Loop {Slack (ps)} Startpoint Endpoint}]
foreach row $rows {
  lassign $row tile loop slack start end
  lappend loop_rows [list $tile $loop $slack "``$start``" "``$end``"]
}

file mkdir [file dirname $table_file]
set out [open $table_file w]
set title "Loop slack of the recursion engines"
puts $out [string repeat = [string length $title]]
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
puts $out "The worst setup slack of each engine's forward and backward recursion"
puts $out "loop comes from flat timing at $corner in $mode mode, with core_clk at"
puts $out "$period ps and every tile's netlist and extracted parasitics linked into"
puts $out "the top. A loop is the set of paths that start and end on one state"
puts $out "register. The inputs are given in the following table[expr {$run_name eq "" ? "" : ", from run $run_name"}]."
puts $out ""
puts $out [rst_table $inputs]
puts $out ""
puts $out "The loops are given in the following table."
puts $out ""
puts $out [rst_table $loop_rows]
if {$found} {
  puts $out ""
  puts $out [format "The worst of the %d loops has %.1f ps of slack." $found $worst]
}
close $out

check table {
  list [expr {$found == 2 * $tile_count}] "$found of [expr {2 * $tile_count}] loops in [relative $table_file]"
}
puts "paths in [relative $paths_file]"
finish
