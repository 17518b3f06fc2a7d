# ---------------------------------------------------------------
# trial.tcl  verdict lines shared by the view trials
# ---------------------------------------------------------------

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

# First few names of a list, for a failure line
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown {, }]
}

# Fields of one line of a simple RST table, cut at the column starts
proc table_columns {line starts} {
  set fields {}
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set last [expr {[lindex $starts $index+1] - 1}]
    lappend fields [string trim [string range $line [lindex $starts $index] $last]]
  }
  return $fields
}

# Port bits of the first simple table in an RST file whose header starts
# with Port, as a dict of bit name to {direction edge}. A table without an
# Edge column gives the edge named by default_edge.
proc spec_port_bits {rst_file {default_edge ""}} {
  set handle [open $rst_file]
  set lines [split [read $handle] \n]
  close $handle
  set header [lsearch -regexp $lines {^Port +Dir +Width }]
  if {$header < 1} {
    error "no port table in $rst_file"
  }
  set starts {}
  foreach span [regexp -all -inline -indices {=+} [lindex $lines [expr {$header - 1}]]] {
    lappend starts [lindex $span 0]
  }
  lappend starts 100000
  set names [table_columns [lindex $lines $header] $starts]
  set edge_column [lsearch $names Edge]
  set bits [dict create]
  for {set index [expr {$header + 2}]} {![string match =* [lindex $lines $index]]} {incr index} {
    set fields [table_columns [lindex $lines $index] $starts]
    lassign $fields port direction width
    if {$port eq ""} {
      continue
    }
    set edge [expr {$edge_column >= 0 ? [lindex $fields $edge_column] : $default_edge}]
    set direction [dict get {in INPUT out OUTPUT} $direction]
    if {$width == 1} {
      dict set bits $port [list $direction $edge]
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        dict set bits "$port\[$bit\]" [list $direction $edge]
      }
    }
  }
  return $bits
}
