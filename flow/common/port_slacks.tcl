# ---------------------------------------------------------------
# port_slacks.tcl  worst slack of every signal port
# ---------------------------------------------------------------

# One line a port: name, direction, setup slack and hold slack in ps, INF
# where no path is constrained. Clock ports are left out.
proc write_port_slacks {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set handle [open $file_name w]
  foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
    if {$port in $clock_ports} {
      continue
    }
    set object [get_ports $port]
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]

    # An input that nothing reads is reported against its own delay
    set nets [get_nets -quiet $port]
    if {$nets eq "" || [get_pins -quiet -of_objects $nets] eq ""} {
      set setup INF
      set hold INF
    }
    puts $handle [format "%s %s %s %s" $port [get_property $object direction] $setup $hold]
  }
  close $handle
}
