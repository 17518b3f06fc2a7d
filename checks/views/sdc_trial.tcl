# ---------------------------------------------------------------
# sdc_trial.tcl  hand-off constraints at the grade's period
# ---------------------------------------------------------------

set views_dir [file dirname [file normalize [info script]]]
set root_dir  [file dirname [file dirname $views_dir]]
source [file join $views_dir trial.tcl]

# ===============================================================
# Inputs
# ===============================================================

set inputs_ok [check inputs {
  set level $::env(LEVEL)
  if {![dict exists {tile bcjr_tile top bcjr_top} $level]} {
    error "LEVEL is $level, not tile or top"
  }
  set design [dict get {tile bcjr_tile top bcjr_top} $level]
  set period $::env(CORE_PERIOD_PS)
  set sdc_file $::env(SDC)
  set netlist $::env(NETLIST)
  set block_libs [expr {$level eq "top" ? [list $::env(TILE_LIB)] : {}}]
  foreach file [concat $sdc_file $netlist $block_libs] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
  }
  source [file join $root_dir flow common kit.tcl]

  # The kit's Liberty puts timing groups on some output pins
  suppress_msg 1212
  foreach file [concat [kit_liberty SS] $block_libs] {
    read_liberty $file
  }
  read_verilog $netlist
  link_design $design
  list 1 "[file tail $sdc_file] over [file tail $netlist]"
}]
if {!$inputs_ok} {
  finish
}

# ===============================================================
# Period
# ===============================================================

# A user of the views sets no CORE_PERIOD_PS, so the file must carry the
# grade's period itself. It is read as sign-off reads it in func mode.
check period {
  unset -nocomplain ::env(CORE_PERIOD_PS)
  set ::env(SIGNOFF_MODE) func
  read_sdc $sdc_file
  set core_clock [get_clocks -quiet core_clk]
  if {$core_clock eq ""} {
    error "no clock core_clk"
  }
  set clock_period [get_property $core_clock period]
  set clocks [join [lmap clock [all_clocks] {format "%s %g ps" [get_name $clock] [get_property $clock period]}] {, }]
  list [expr {abs($clock_period - $period) < 0.001}] "$clocks in func mode, core_clk expected at $period ps"
}

finish
