# ---------------------------------------------------------------
# port_budgets.tcl  top port slacks against the mean clock arrival
# ---------------------------------------------------------------

set root_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root_dir/flow/common/kit.tcl
source $root_dir/flow/common/port_slacks.tcl

foreach name {DESIGN CORNER NETLIST SPEF SDC_FILE PORTS CORE_PERIOD_PS} {
  if {![info exists ::env($name)]} {
    puts "FAIL  port budgets  $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)

foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
  read_liberty [regsub {_SS\.lib$} $::env(TILE_LIB) _$corner.lib]
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# With the tree built, the constraints count each budget from the register
# nearest the mean arrival, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The constraints must run at the grade's period.
set core_period [get_property [get_clocks core_clk] period]
if {abs($core_period - $::env(CORE_PERIOD_PS)) >= 0.001} {
  puts [format "FAIL  port budgets  core_clk at %g ps, not at CORE_PERIOD_PS %g ps" $core_period $::env(CORE_PERIOD_PS)]
  exit 1
}

write_port_slacks $::env(PORTS)
puts "PASS  port budgets  $corner slacks in $::env(PORTS)"
