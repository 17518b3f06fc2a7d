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

# The grade's functional period. Shift mode clocks core_clk at 10 ns, and
# the constraints take the functional period there for the reset and
# crossing bounds alone.
set period_ok [check period {
  set period [setting CORE_PERIOD_PS]
  if {![string is double -strict $period] || $period <= 0} {
    error "CORE_PERIOD_PS is $period, not a period in ps"
  }
  set core_clock [get_clocks -quiet core_clk]
  if {$core_clock eq ""} {
    error "no clock core_clk in [relative $sdc_file]"
  }
  set clock_period [get_property $core_clock period]
  if {$mode eq "func"} {
    list [expr {abs($clock_period - $period) < 0.001}] \
      [format "core_clk %g ps in func mode, CORE_PERIOD_PS %g ps" $clock_period $period]
  } else {
    list 1 [format "core_clk %g ps in shift mode, CORE_PERIOD_PS %g ps for the bounds" $clock_period $period]
  }
}]
if {!$period_ok} {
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

# ===============================================================
# Tile pin budgets
# ===============================================================

# The tile's constraints run in an interpreter of their own, in which every
# timing command but the port delays and the uncertainty does nothing, so
# that their budgets and the ports under each are read at this period.
set budgets_ok [check {tile budgets} {
  set tile_sdc [setting TILE_SDC constraints/$tile_design.sdc]
  if {![file readable $tile_sdc]} {
    error "cannot read $tile_sdc"
  }
  set reader [interp create]
  $reader eval {
    proc unknown {args} {}
    proc get_ports {patterns} {
      return $patterns
    }
    proc set_clock_uncertainty {args} {
      if {[lindex $args 0] eq "-setup"} {
        set ::setup_uncertainty [lindex $args 1]
      }
    }
    set port_delays {}
    proc port_delay {direction words} {
      set side ""
      set values {}
      for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-max -min}} {
          set side $word
        } elseif {$word in {-clock -reference_pin}} {
          incr index
        } elseif {![string match -* $word] || [string is double -strict $word]} {
          lappend values $word
        }
      }
      if {$side eq "-max"} {
        lappend ::port_delays [list $direction {*}$values]
      }
    }
    proc set_input_delay {args} {
      port_delay input $args
    }
    proc set_output_delay {args} {
      port_delay output $args
    }
  }
  set read_failed [catch {$reader eval [list source $tile_sdc]} message]
  set settings {}
  foreach name {func_period input_budget output_budget setup_uncertainty port_delays} {
    if {!$read_failed && [$reader eval [list info exists ::$name]]} {
      dict set settings $name [$reader eval [list set ::$name]]
    }
  }
  interp delete $reader
  if {$read_failed} {
    error "[relative $tile_sdc]: $message"
  }
  foreach name {func_period input_budget output_budget setup_uncertainty} {
    if {![dict exists $settings $name]} {
      error "[relative $tile_sdc] sets no $name"
    }
  }
  dict with settings {}
  if {abs($func_period - $period) >= 0.001} {
    error "[relative $tile_sdc] runs at $func_period ps, not at CORE_PERIOD_PS $period ps"
  }

  # Ports under each budget, the others (scan_en) left out
  set budget_ports {inputs {} outputs {}}
  foreach delay $port_delays {
    lassign $delay direction value patterns
    if {$direction eq "input" && $value == $input_budget} {
      dict lappend budget_ports inputs {*}$patterns
    } elseif {$direction eq "output" && $value == $output_budget} {
      dict lappend budget_ports outputs {*}$patterns
    }
  }
  if {[dict get $budget_ports inputs] eq {} || [dict get $budget_ports outputs] eq {}} {
    error "no port under input_budget $input_budget or output_budget $output_budget in [relative $tile_sdc]"
  }
  list 1 [format "%s at %g ps: input_budget %g ps, output_budget %g ps, setup uncertainty %g ps" \
    [relative $tile_sdc] $func_period $input_budget $output_budget $setup_uncertainty]
}]
if {!$budgets_ok} {
  finish
}

# ===============================================================
# Tile boundary
# ===============================================================

# Every core_clk path across a tile pin is cut at the time that the tile's
# budget gives the pin, counted from the mean clock arrival at that tile's
# own registers: an input is due input_budget after it, and an output must
# leave output_budget and the setup uncertainty before the next edge. The
# tile side is the slack that the tile's own constraints see, and the top
# side is the rest of the flat slack. The pin is taken at its first cell
# inside the tile, so the tile's short wire to the pin falls to the top.

set tile_names [lmap tile $tiles {get_full_name $tile}]
set clock_arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set level [lindex [split [get_full_name $pin] /] 0]
  if {$level in $tile_names} {
    dict lappend clock_arrivals $level \
      [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# The tile whose output drives a tile input, straight or through the top's
# buffers and inverters; empty for any other driver
proc feeding_tile {pin} {
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] ne "output"} {
        continue
      }
      if {[get_property $other is_hierarchical]} {
        return [lindex [split [get_full_name $other] /] 0]
      }
      set driver $other
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return ""
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

# Cells inside the tile at each budgeted pin: an input's loads and an
# output's driver. An input fed by another tile is a scan chain crossing,
# which that tile's output covers.
set boundary_ok [check {tile pins} {
  set boundary {inputs {} outputs {}}
  set crossings 0
  set without {}
  foreach tile $tile_names {
    if {![dict exists $clock_arrivals $tile]} {
      error "no register of $tile on core_clk"
    }
    foreach pin [get_pins -of_objects [get_cells [escaped $tile]]] {
      set port [get_name $pin]
      foreach group {inputs outputs} direction {input output} {
        if {[get_property $pin direction] ne $direction} {
          continue
        }
        set matched 0
        foreach pattern [dict get $budget_ports $group] {
          if {[string match $pattern $port]} {
            set matched 1
          }
        }
        if {!$matched} {
          continue
        }
        if {$group eq "inputs" && [feeding_tile $pin] ne ""} {
          incr crossings
          continue
        }
        set cells {}
        foreach inner [get_pins -quiet -of_objects [get_nets -quiet [escaped $tile]/$port]] {
          if {![get_property $inner is_hierarchical] && [get_property $inner direction] eq $direction} {
            lappend cells $inner
          }
        }
        if {$cells eq {}} {
          lappend without [get_full_name $pin]
        }
        foreach inner $cells {
          dict lappend boundary $group [list $tile [get_full_name $pin] $inner]
        }
      }
    }
  }
  if {$without ne {}} {
    error "[llength $without] tile pins without a cell inside: [some $without]"
  }
  list 1 [format "%d input and %d output cell pins in %d tiles, %d scan inputs fed by another tile left to its outputs" \
    [llength [dict get $boundary inputs]] [llength [dict get $boundary outputs]] [llength $tile_names] $crossings]
}]
if {!$boundary_ok} {
  finish
}

# Half the spread between late and early clock arrival at a pin
proc clock_spread {pin} {
  expr {([get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]) / 2.0}
}

# The clock path to a pin, from the clock port on, by pin names
proc clock_pins {pin} {
  set name [get_full_name $pin]
  if {![info exists ::clock_paths($name)]} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL"} {
      error "no clock arrival at $name"
    }
    set ::clock_paths($name) [lreverse [lmap step [$path pins] {get_full_name $step}]]
  }
  return $::clock_paths($name)
}

# Pessimism that the flat timing removes between a launching register in
# the top and a tile's clock entry: the spread at their last common pin
proc common_credit {launch entry} {
  set key "$launch $entry"
  if {![info exists ::common_credits($key)]} {
    set launch_pin [get_pins -quiet $launch]
    if {$launch_pin eq ""} {
      error "no clock pin $launch"
    }
    set common ""
    foreach first [clock_pins $launch_pin] second [clock_pins $entry] {
      if {$first ne $second} {
        break
      }
      set common $first
    }
    set common_pin [get_pins -quiet [escaped $common]]
    set ::common_credits($key) [expr {$common_pin eq "" ? 0.0 : 2 * [clock_spread $common_pin]}]
  }
  return $::common_credits($key)
}

# Clock arrivals above a tile's clock pin count at their midway, as the
# budgets' mean does, and those inside the tile as the flat timing has
# them, as the tile's own sign-off sees them. A launching tile register's
# arrival is taken less the spread at the tile's clock entry. A capturing
# tile register's required time is taken with its early clock above the
# entry moved to the midway and less the pessimism that the flat timing
# removed above the entry. Each side's other part goes to the top.
sta::find_requireds
set boundary_file [file join $report_dir boundary_paths.rpt]
file delete $boundary_file
foreach tile $tile_names {
  set values [dict get $clock_arrivals $tile]
  set tile_mean($tile) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set tile_entry($tile) ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [escaped $tile]/core_clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      set tile_entry($tile) $pin
    }
  }
}

# Every core_clk arrival at the cell pins, launched by a rising edge;
# other clocks have no budget at the tile.
foreach group {inputs outputs} budget [list $input_budget $output_budget] {
  set named {}
  check "boundary $group" {
    set worst [dict create tile {} top {}]
    set untimed {}
    foreach entry [dict get $boundary $group] {
      lassign $entry tile tile_pin inner
      if {$group eq "inputs"} {
        set due [expr {$tile_mean($tile) + $budget}]
      } else {
        set due [expr {$period + $tile_mean($tile) - $budget - $setup_uncertainty}]
      }
      set timed 0
      foreach vertex [$inner vertices] {
        foreach transition {rise fall} {
          set arrivals [$vertex path_iterator $transition max]
          while {[$arrivals has_next]} {
            set path [$arrivals next]
            set tag [$path tag]
            if {![regexp {^\S+ \S+ [v^]max core_clk \^ } $tag]} {
              continue
            }
            set arrival [sta::time_sta_ui [$path arrival]]
            set required [sta::time_sta_ui [$path required]]
            if {abs($required) > 1e6} {
              continue
            }
            set timed 1
            if {$tile_entry($tile) eq ""} {
              error "no clock entry inside $tile"
            }
            set shift [clock_spread $tile_entry($tile)]
            if {$group eq "inputs"} {
              if {[regexp { crpr_pin (\S+)} $tag -> launch] && $launch ne "null"} {
                set shift [expr {$shift - [common_credit $launch $tile_entry($tile)]}]
              }
              set tile_slack [expr {$required + $shift - $due}]
              set sides [list tile $tile_slack top [expr {$required - $arrival - $tile_slack}]]
            } else {
              set tile_slack [expr {$due - $arrival + $shift}]
              set sides [list tile $tile_slack top [expr {$required - $arrival - $tile_slack}]]
            }
            dict for {side slack} $sides {
              set last [dict get $worst $side]
              if {$last eq {} || $slack < [lindex $last 0]} {
                dict set worst $side [list $slack $tile_pin $inner]
              }
            }
          }
          $arrivals finish
        }
      }
      if {!$timed} {
        lappend untimed $tile_pin
      }
    }
    if {[dict get $worst tile] eq {}} {
      error "no core_clk path across [llength [dict get $boundary $group]] cell pins"
    }

    # The worst path through each side's worst cell pin, by name
    dict for {side found} $worst {
      lassign $found slack tile_pin inner
      set path [lindex [find_timing_paths -through $inner -path_delay max] 0]
      if {$path eq ""} {
        error "no path through $tile_pin"
      }
      dict set named $side [format "%-9s %6.1f ps at %s, from %s to %s" "$side side" $slack $tile_pin \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      report_checks -through $inner -path_delay max -fields {slew capacitance fanout} -digits 1 >> $boundary_file
    }

    set tile_slack [lindex [dict get $worst tile] 0]
    set top_slack  [lindex [dict get $worst top] 0]
    puts [format "FIGURE flat_boundary_tile_side_ns_%s_%s %.4f" $group $corner [expr {$tile_slack / 1000.0}]]
    puts [format "FIGURE flat_boundary_top_side_ns_%s_%s %.4f" $group $corner [expr {$top_slack / 1000.0}]]
    set detail [format "tile side %.1f ps, top side %.1f ps, budget %g ps" $tile_slack $top_slack $budget]
    if {$untimed ne {}} {
      append detail ", [llength $untimed] pins without a core_clk path ([some $untimed])"
    }
    list [expr {$tile_slack >= 0 && $top_slack >= 0}] $detail
  }
  dict for {side line} $named {
    puts "      $line"
  }
}
puts "paths in [relative $boundary_file]"
finish
