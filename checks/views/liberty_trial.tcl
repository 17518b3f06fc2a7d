# ---------------------------------------------------------------
# liberty_trial.tcl  timing views against the port budgets
# ---------------------------------------------------------------

set views_dir [file dirname [file normalize [info script]]]
set root_dir  [file dirname [file dirname $views_dir]]
source [file join $views_dir trial.tcl]

# Port budgets of the specification in ps, as the constraints give them
# in the functional mode. The scan chains carry no data there and take the
# budgets of the ports beside them. A budget given as a list is by functional
# core period in ps, as the tile's constraints give its output delay.
#                 group          clock     max    min   ports
set budgets {
  top {
                  {samples       core_clk  280    0     {smp_data* smp_valid smp_start}}
                  {llr           core_clk  320    0     {llr_data* llr_valid llr_tag*}}
                  {apb_in        apb_clk   5000   0     {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}}
                  {apb_out       apb_clk   5000   0     {apb_prdata* apb_pready apb_pslverr}}
                  {scan_in_core  core_clk  280    0     {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}}
                  {scan_out_core core_clk  320    0     {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}}
                  {scan_in_apb   apb_clk   5000   0     {scan_in[5]}}
                  {scan_out_apb  apb_clk   5000   0     {scan_out[5]}}
  }
  tile {
                  {segment       core_clk  450    0     {core_rst_n eng_en seg_sel seg_beat* seg_abort seg_data* seg_tag* cfg_ref* cfg_shift*}}
                  {llr           core_clk  {705 555 666 535} 0 {llr_data* llr_valid llr_tag*}}
                  {scan_in       core_clk  450    0     {scan_in*}}
                  {scan_out      core_clk  {705 555 666 535} 0 {scan_out*}}
  }
}

# Clocks and uncertainties. core_clk takes the grade's functional period
# from CORE_PERIOD_PS.
#                 period   setup   hold
set clock_figures {
  core_clk        {grade   21      8}
  apb_clk         {10000   21      8}
}

# No register holds write data bits 31:30, since the widest field, REF_LO,
# ends at bit 29, so these inputs have no arc. Any other port without one
# fails.
set unread        {top {apb_pwdata[30] apb_pwdata[31]} tile {}}

# The drivers and loads that the constraints put on the ports. The tile's
# output load is the grade's, by functional core period in ps.
set drivers       {top BUFx2_ASAP7_75t_R tile BUFx4_ASAP7_75t_R}
set loads         {top {705 10 666 10} tile {705 10 666 25}}

# ===============================================================
# Inputs
# ===============================================================

set inputs_ok [check inputs {
  set level $::env(LEVEL)
  set corner $::env(CORNER)
  set lib_file $::env(LIB)
  set core_period $::env(CORE_PERIOD_PS)
  if {![string is double -strict $core_period] || $core_period <= 0} {
    error "CORE_PERIOD_PS is $core_period, not a period in ps"
  }
  dict set clock_figures core_clk [lreplace [dict get $clock_figures core_clk] 0 0 $core_period]
  if {![dict exists $budgets $level]} {
    error "LEVEL is $level, not tile or top"
  }
  if {![dict exists $loads $level $core_period]} {
    error "no output load of the $level at $core_period ps"
  }
  set load_ff [dict get $loads $level $core_period]
  set design [dict get {tile bcjr_tile top bcjr_top} $level]
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
  }
  source [file join $root_dir flow common kit.tcl]

  # The port drivers come from the kit's RVT buffers of the same corner.
  read_liberty [lsearch -inline [kit_liberty $corner] *INVBUF_RVT*]
  read_liberty $lib_file
  set cell [lindex [get_lib_cells -quiet */$design] 0]
  if {$cell eq ""} {
    error "no cell $design in $lib_file"
  }
  set library [get_name [$cell liberty_library]]
  if {$library ne "${design}_$corner"} {
    error "library $library, not ${design}_$corner"
  }
  list 1 "$library from [file tail $lib_file], core_clk at $core_period ps, outputs at $load_ff fF"
}]
if {!$inputs_ok} {
  finish
}

# ===============================================================
# Context
# ===============================================================

# A wrapper that only instantiates the view lets the timer check the
# ports as a chip would, with the view's clock tree path as the
# insertion delay, so that the budgets count from the block's registers.
set declarations {}
set connections {}
set cell_ports [get_lib_pins -of_objects $cell]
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

set wrapper_file [file join $::env(WORK_DIR) ${design}_${corner}_context.v]
file mkdir [file dirname $wrapper_file]
set handle [open $wrapper_file w]
puts $handle "module ${design}_context (\n[join $declarations ,\n]\n);\n  $design block (\n[join $connections ,\n]\n  );\nendmodule"
close $handle

read_verilog $wrapper_file
link_design ${design}_context

foreach {clock figures} $clock_figures {
  lassign $figures period setup hold
  if {[get_ports -quiet $clock] ne ""} {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold $hold [get_clocks $clock]
  }
}
set_driving_cell -lib_cell [dict get $drivers $level] -pin Y [all_inputs]
set_load $load_ff [all_outputs]

# The budget of a group at the grade's period
proc budget_at {max} {
  if {[llength $max] == 1} {
    return $max
  }
  if {![dict exists $max $::core_period]} {
    error "no budget at $::core_period ps in {$max}"
  }
  return [dict get $max $::core_period]
}

foreach group [dict get $budgets $level] {
  lassign $group name clock max min patterns
  set max [budget_at $max]
  set ports [get_ports $patterns]
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set_input_delay -clock $clock -max $max $ports
    set_input_delay -clock $clock -min $min $ports
  } else {
    set_output_delay -clock $clock -max $max $ports
    set_output_delay -clock $clock -min $min $ports
  }
}

# ===============================================================
# Budgets
# ===============================================================

# For each group, the largest external delay that still meets setup and
# the smallest that still meets hold. A port without an arc to its clock
# has no slack and fails.
set budgeted {}
foreach group [dict get $budgets $level] {
  lassign $group name clock max min patterns
  set max [budget_at $max]
  check "$name" {
    set ports [get_ports $patterns]
    set setup_slack INF
    set hold_slack INF
    set unconstrained {}
    set timed 0
    foreach port $ports {
      lappend budgeted [get_full_name $port]
      if {[get_full_name $port] in [dict get $unread $level]} {
        continue
      }
      incr timed
      set port_setup [get_property $port slack_max]
      set port_hold [get_property $port slack_min]
      if {$port_setup eq "INF" || $port_hold eq "INF"} {
        lappend unconstrained [get_full_name $port]
        continue
      }
      if {$setup_slack eq "INF" || $port_setup < $setup_slack} {
        set setup_slack $port_setup
        set setup_port [get_full_name $port]
      }
      if {$hold_slack eq "INF" || $port_hold < $hold_slack} {
        set hold_slack $port_hold
        set hold_port [get_full_name $port]
      }
    }
    if {$unconstrained ne {}} {
      list 0 "[llength $unconstrained] of [llength $ports] ports without an arc to $clock: [some $unconstrained]"
    } else {
      set setup_limit [expr {$max + $setup_slack}]
      set hold_limit [expr {$min - $hold_slack}]
      puts [format "FIGURE %s %s %s ports %d budget %d %d limit %.1f %.1f" \
        $level $corner $name $timed $max $min $setup_limit $hold_limit]
      list [expr {$setup_slack >= 0 && $hold_slack >= 0}] \
        [format "%d ports, %s %s: max %d ps allowed up to %.1f (%s), min %d ps allowed down to %.1f (%s)" \
          $timed $corner $clock $max $setup_limit $setup_port $min $hold_limit $hold_port]
    }
  }
}

# Ports that the specification gives no budget, for the record
set others [lmap port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $budgeted} continue
  set name
}]
puts "NOTE  no budget: [join $others {, }]"

finish
