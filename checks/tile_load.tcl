# ---------------------------------------------------------------
# tile_load.tcl  tile output loads in the top against the tile's budget
# ---------------------------------------------------------------

# The tile's own constraints put one load on every output (set_load), and
# its sign-off configuration gives the same figure as load_ff. That budget
# is honest only if no net that a tile output drives in the top is heavier.
# This session reads the top's netlist with the tile's Liberty view and the
# top's SPEF, and takes each tile output's net capacitance (wire and pins,
# the larger of the two transitions) at the slow corner.

set checks_dir [file dirname [file normalize [info script]]]

proc fail {detail} {
  puts "FAIL  tile load  $detail"
  exit 1
}

foreach name {TOP_NETLIST TOP_SPEF TILE_LIB LOAD_FF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set budget $::env(LOAD_FF)
if {![string is double -strict $budget] || $budget <= 0} {
  fail "LOAD_FF is $budget, not a load in fF"
}
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_LIB)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
}
source [file join [file dirname $checks_dir] flow common kit.tcl]

if {[catch {
  # The kit's Liberty puts timing groups on some output pins
  suppress_msg 1212
  foreach lib [kit_liberty SS] {
    read_liberty $lib
  }
  read_liberty $::env(TILE_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design bcjr_top
  read_spef $::env(TOP_SPEF)
} message]} {
  fail "cannot read the design: $message"
}

set tiles [get_cells -quiet * -filter "ref_name == bcjr_tile"]
if {[llength $tiles] != 12} {
  fail "[llength $tiles] instances of bcjr_tile in bcjr_top, not 12"
}

set scene   [sta::cmd_scene]
set outputs 0
set worst   -1
set over    {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    incr outputs
    set name [get_full_name $net]
    set load [expr {[[sta::find_net $name] capacitance $scene max] * 1e15}]
    if {$load > $worst} {
      set worst $load
      set worst_pin [get_full_name $pin]
      set worst_net $name
      set worst_wire [expr {[[sta::find_net $name] wire_capacitance $scene max] * 1e15}]
    }
    if {$load > $budget} {
      lappend over [get_full_name $pin]
    }
  }
}
if {$outputs == 0} {
  fail "no tile output drives a net in bcjr_top"
}

puts [format "FIGURE tile_output_load_ff %.2f" $worst]
set detail [format "worst %.2f fF (wire %.2f fF) at %s, net %s, budget %g fF, %d outputs read" \
  $worst $worst_wire $worst_pin $worst_net $budget $outputs]
if {$over ne ""} {
  puts "FAIL  tile load  $detail; [llength $over] above the budget, first [lrange $over 0 4]"
  exit 1
}
puts "PASS  tile load  $detail"
