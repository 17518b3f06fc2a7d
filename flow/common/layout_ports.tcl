# ---------------------------------------------------------------
# layout_ports.tcl  port slacks of a level's routed netlist
# ---------------------------------------------------------------

set common_dir [file dirname [file normalize [info script]]]
source $common_dir/kit.tcl
source $common_dir/port_slacks.tcl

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

# The budgets count from the clock edge at the level's clock port, with
# the clock propagated, as a user of the timing view sees them.
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_port_slacks $::env(PORTS)
