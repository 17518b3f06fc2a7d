# ---------------------------------------------------------------
# flat_timing.tcl  top and tile netlists timed as one design
# ---------------------------------------------------------------

set top_design  bcjr_top
set tile_design bcjr_tile

set checks_dir [file dirname [file normalize [info script]]]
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
  puts [format "%s  %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  return $ok
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

# Paths from the repository root
proc relative {path} {
  set root [pwd]/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}

# First few names of a list, for a failure line
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown {, }]
}

# ===============================================================
# Inputs
# ===============================================================

# loop_slack.tcl and level_skew.tcl set the mode or corner that they
# need before they source this file.
set inputs_ok [check inputs {
  if {![info exists mode]} {
    set mode [setting MODE func]
  }
  if {![info exists corner]} {
    set corner [setting CORNER SS]
  }
  if {$mode ni {func shift}} {
    error "MODE is $mode, not func or shift"
  }
  if {$corner ni {SS TT FF}} {
    error "CORNER is $corner, not SS, TT or FF"
  }
  set top_netlist  [setting TOP_NETLIST]
  set tile_netlist [setting TILE_NETLIST]
  set top_spef     [setting TOP_SPEF]
  set tile_spef    [setting TILE_SPEF]
  set sdc_file     [setting SDC_FILE constraints/$top_design.sdc]
  set threads      [setting NUM_THREADS 4]
  set report_dir   [setting REPORT_DIR build/checks/timing/${mode}_$corner]
  file mkdir $report_dir
  set ::env(PLATFORM_DIR) [setting PLATFORM_DIR [file join [setting FLOW_HOME] platforms asap7]]
  source [file join [file dirname $checks_dir] flow common kit.tcl]
  set liberty_files [kit_liberty $corner]
  foreach file [concat $top_netlist $tile_netlist $top_spef $tile_spef $sdc_file $liberty_files] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  list 1 "$mode mode at $corner: [join [lmap file [list $top_netlist $tile_netlist $top_spef $tile_spef] {relative $file}] {, }]"
}]
if {!$inputs_ok} {
  finish
}

# ===============================================================
# Design
# ===============================================================

# The tiles are linked from their own netlist, not from their Liberty,
# so every path into, out of and inside a tile is timed through its cells.
set design_ok [check design {
  sta::set_thread_count $threads
  # The kit's Liberty puts timing groups on some output pins
  suppress_msg 1212
  foreach file $liberty_files {
    read_liberty $file
  }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design $top_design

  set tiles [get_cells -quiet * -filter "ref_name == $tile_design"]
  if {$tiles eq ""} {
    error "no instance of $tile_design in $top_design"
  }
  set empty {}
  foreach tile $tiles {
    if {[get_cells -quiet [get_full_name $tile]/*] eq ""} {
      lappend empty [get_full_name $tile]
    }
  }
  if {$empty ne ""} {
    error "no $tile_design module in $tile_netlist, so [some $empty] hold nothing"
  }
  list 1 "[llength $tiles] instances of $tile_design linked from their netlist"
}]
if {!$design_ok} {
  finish
}

# ===============================================================
# Parasitics
# ===============================================================

# Each tile's SPEF is read into its instance. A driver without parasitics
# passes only where its net has no load (an unused adder carry or tie).
# The annotation report names top-level ports as well as pins, and a
# name that is neither cannot be judged. A pin on no net has no load, and
# the timer gives its net as NULL.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set nets [get_nets -quiet -of_objects $pin]
  } else {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "the annotation report names $name, which is neither a pin nor a port"
    }
    set nets [get_nets -quiet -of_objects $port]
  }
  if {$nets eq "" || $nets eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $nets]] + [llength [get_ports -quiet -of_objects $nets]] > 1}]
}

check parasitics {
  # The reader's warnings go to a file, because a netlist that doesn't
  # match its SPEF gives one for every node.
  set spef_log [file join $report_dir parasitics.log]
  sta::redirect_file_begin $spef_log
  set read_failed [catch {
    read_spef $top_spef
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $tile_spef
    }
  } message]
  sta::redirect_file_end
  if {$read_failed} {
    error $message
  }
  set file [open $spef_log]
  set warnings [regexp -all -inline -line {^Warning.*$} [read $file]]
  close $file

  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set section ""
  set unloaded 0
  set missing {}
  set partial {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section none
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      if {$section eq "partial"} {
        lappend partial [string map {\\ {}} $name]
      } elseif {[loaded $name]} {
        lappend missing [string map {\\ {}} $name]
      } else {
        incr unloaded
      }
    }
  }
  if {$section eq ""} {
    error "no annotation report"
  }
  set problems {}
  if {$warnings ne ""} {
    lappend problems "[llength $warnings] warnings in [relative $spef_log], the first: [lindex $warnings 0]"
  }
  if {$missing ne ""} {
    lappend problems "[llength $missing] loaded drivers without parasitics ([some $missing])"
  }
  if {$partial ne ""} {
    lappend problems "[llength $partial] drivers with loads outside their parasitics ([some $partial])"
  }
  if {$problems ne ""} {
    list 0 [join $problems {, }]
  } else {
    list 1 "top and [llength $tiles] tile SPEFs, every loaded net annotated ($unloaded unloaded outputs have none)"
  }
}

# ===============================================================
# Constraints
# ===============================================================

# With clock_tree_built set, the port budgets count from the mean clock
# arrival of all registers, top and tiles together, as the clock plan has
# it.
set constraints_ok [check constraints {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  list 1 "[relative $sdc_file] in $mode mode, clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }] propagated"
}]
if {!$constraints_ok} {
  finish
}

if {[info exists flat_load_only]} {
  return
}

# ===============================================================
# Worst slack
# ===============================================================

set paths_file [file join $report_dir paths.rpt]

# The kit's Liberty is in ps and the figures are in ns.
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
puts [format "FIGURE flat_setup_slack_ns_%s_%s %.4f" $mode $corner [expr {$setup / 1000.0}]]
puts [format "FIGURE flat_hold_slack_ns_%s_%s %.4f" $mode $corner [expr {$hold / 1000.0}]]
check setup {
  list [expr {$setup >= 0}] [format "worst %.1f ps" $setup]
}
check hold {
  list [expr {$hold >= 0}] [format "worst %.1f ps" $hold]
}

# Clock gate enables, the gating checks of every integrated gate
set gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gate_enables {*}[get_pins [get_full_name $gate]/ENA]
}
set gating_setup ""
set gating_hold  ""
foreach pin $gate_enables {
  set pin_setup [get_property $pin slack_max]
  set pin_hold  [get_property $pin slack_min]
  if {$pin_setup ne "INF" && ($gating_setup eq "" || $pin_setup < $gating_setup)} {
    set gating_setup $pin_setup
  }
  if {$pin_hold ne "INF" && ($gating_hold eq "" || $pin_hold < $gating_hold)} {
    set gating_hold $pin_hold
  }
}
check gating {
  if {$gate_enables eq {} || $gating_setup eq "" || $gating_hold eq ""} {
    list 0 "no timed clock gate enable among [llength $gate_enables] gates"
  } else {
    puts [format "FIGURE flat_gating_setup_slack_ns_%s_%s %.4f" $::mode $::corner [expr {$::gating_setup / 1000.0}]]
    puts [format "FIGURE flat_gating_hold_slack_ns_%s_%s %.4f" $::mode $::corner [expr {$::gating_hold / 1000.0}]]
    list [expr {$gating_setup >= 0 && $gating_hold >= 0}] \
      [format "%d gate enables, setup %.1f ps, hold %.1f ps" [llength $gate_enables] $gating_setup $gating_hold]
  }
}

# Worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $paths_file
puts "paths in [relative $paths_file]"

# ===============================================================
# LLR return
# ===============================================================

# From a tile's output register through its LLR pins and the collector's
# OR chain to the output register at the east end. In shift mode every
# register takes its scan input, so the path exists in func mode only.
if {$mode ne "func"} {
  finish
}

set llr_pins [get_pins -quiet [lmap tile $tiles {string cat [get_full_name $tile] /llr_*}]]
set east_registers [get_cells -quiet {u_collector.llr_data[* u_collector.llr_valid$* u_collector.llr_tag[*}]

check {llr return} {
  if {$llr_pins eq "" || $east_registers eq ""} {
    error "no tile LLR pins or no collector output register"
  }
  set results {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -through $llr_pins -to $east_registers -path_delay $side] 0]
    if {$path eq ""} {
      error "no path from a tile's LLR pins to the collector's output register"
    }
    set llr_slack($side) [get_property $path slack]
    lappend results [format "%s %.1f ps from %s to %s" [dict get {max setup min hold} $side] $llr_slack($side) \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  list [expr {$llr_slack(max) >= 0 && $llr_slack(min) >= 0}] [join $results {, }]
}
if {[info exists llr_slack(max)]} {
  puts [format "FIGURE flat_llr_return_slack_ns_%s_%s %.4f" $mode $corner [expr {$llr_slack(max) / 1000.0}]]
}
report_checks -through $llr_pins -to $east_registers -path_delay max -fields {slew capacitance fanout} -digits 1
finish
