# ---------------------------------------------------------------
# view_ports.tcl  port slacks of a timing view in its context
# ---------------------------------------------------------------

set common_dir [file dirname [file normalize [info script]]]
source $common_dir/kit.tcl
source $common_dir/port_slacks.tcl

set design $::env(DESIGN)
set corner $::env(CORNER)

foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
read_liberty $::env(VIEW_LIB)

# ===============================================================
# Context
# ===============================================================

# The view is instantiated alone in a wrapper with the same ports
set cell [lindex [get_lib_cells */$design] 0]
set cell_ports [get_lib_pins -of_objects $cell]
set declarations {}
set connections {}
foreach port $cell_ports {
  set name [get_name $port]
  if {[string match {*\[*} $name]} {
    continue
  }
  set range ""
  if {[$port is_bus]} {
    set bits {}
    foreach member $cell_ports {
      if {[scan [get_name $member] "$name\[%d\]%s" bit rest] == 1} {
        lappend bits $bit
      }
    }
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [get_property $port direction] $range$name"
  lappend connections "    .$name\($name\)"
}
set wrapper_file $::env(WORK_DIR)/${design}_${corner}_wrapper.v
file mkdir [file dirname $wrapper_file]
set handle [open $wrapper_file w]
puts $handle "module ${design}_wrapper (\n[join $declarations ,\n]\n);\n  $design block (\n[join $connections ,\n]\n  );\nendmodule"
close $handle
read_verilog $wrapper_file
link_design ${design}_wrapper

# The level's own constraints apply as they stand, with the budgets
# counted from the clock edge at the clock port, as in layout_ports.tcl.
# Lines that name cells inside the level find nothing here and are passed
# over.
set ::clock_tree_built 0
set sta_continue_on_error 1
read_sdc $::env(SDC_FILE)
set sta_continue_on_error 0
set_propagated_clock [all_clocks]

# The constraints' derates stay on the view's delay arcs, as in any timing
# of the view, since every cell must be derated by at least 5%.

write_port_slacks $::env(PORTS)
