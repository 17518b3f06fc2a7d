# ---------------------------------------------------------------
# bcjr_tile.sdc  engine tile clock, modes and port budgets
# ---------------------------------------------------------------

# ===============================================================
# Mode and units
# ===============================================================

# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow leaves it unset
# and gets the functional clock with scan_en free, so that the shift paths get
# hold repair. SDC_NO_DRIVERS=1 drops the input drivers for the sessions that
# write the block's timing views. Times are in ps and loads in fF.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode      $::env(SIGNOFF_MODE)
    set scan_held 1
} else {
    set mode      func
    set scan_held 0
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $mode"
}
set drivers [expr {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))}]

# ===============================================================
# Clock
# ===============================================================

# The functional core period in ps is the grade's: 705 in release 1.2 at
# 1.418 GHz, 666 in speed grade 1500. Each configuration's modes and the flow
# give it as CORE_PERIOD_PS, 705 when none is given; make writes each grade's
# hand-off SDC with the period fixed in the next line. Shift mode sets 10 ns.
set func_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 705}]
if {$func_period ni {705 666}} {
    error "CORE_PERIOD_PS must be 705 or 666, not $func_period"
}
set core_period [dict get [list func $func_period shift 10000] $mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ===============================================================
# On-chip variation
# ===============================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===============================================================
# Scan enable
# ===============================================================

if {$scan_held} {
    # Scan enable selects the mode: 0 captures functional data, 1 shifts the chains and opens the clock gate.
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# ===============================================================
# Street model
# ===============================================================

# Every input is driven by a street repeater or a top register close to the
# pin. An RVT BUFx4 sets the slowest slew the tile accepts, so the top must
# drive its tile pins with that strength or more.
if {$drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Output load by grade, in fF. Release 1.2 keeps its first estimate: up to
# 30 um of M4 in the street and one OR gate of the collector chain, about
# 7 fF, rounded up to 10. The grade takes the worst net that a tile output
# drives in the grade top's sign-off parasitics, 21.3 fF in run r28 (tile 0's
# LLR outputs, whose street wires reach the collector chain), rounded up to
# the next 5 fF (specification, section 12). make tile-load checks it
# against the top's parasitics.
#                     period    load
set output_load [dict get {
                      705       10
                      666       25
} $func_period]
set_load $output_load [all_outputs]

# ===============================================================
# core_clk interfaces
# ===============================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set segment_inputs [get_ports {core_rst_n eng_en seg_sel seg_beat* seg_abort seg_data* seg_tag* cfg_ref* cfg_shift*}]
set llr_outputs    [get_ports {llr_data* llr_valid llr_tag*}]
set scan_inputs    [get_ports scan_in*]
set scan_outputs   [get_ports scan_out*]
set scan_enable    [get_ports scan_en]

# Pin budgets by grade, in ps after the clock: inputs arrive at the pin by
# the first figure, and the second is the output delay. The split at 666 ps
# was derived again from the grade's first placed top, and its output delay
# is 20 ps shorter than release 1.2's, since the grade's outputs drive the
# heavier load above (specification, sections 12.3 and 12.5).
#                     period    input     output
set pin_budgets [dict get {
                      705       {450      555}
                      666       {450      535}
} $func_period]
lassign $pin_budgets input_budget output_budget

# The minimum delays are 0, so hold at the tile's pin registers is repaired
# inside the tile and the top owes none on its way in.
if {$mode eq "func"} {
    # Segment, configuration and LLR ports
    set_input_delay  {*}$core -max $input_budget  $segment_inputs
    set_input_delay  {*}$core -min 0              $segment_inputs
    set_output_delay {*}$core -max $output_budget $llr_outputs
    set_output_delay {*}$core -min 0              $llr_outputs

    # Scan chains, which cross to the neighbouring tile as the LLR ports do
    set_input_delay  {*}$core -max $input_budget  $scan_inputs
    set_input_delay  {*}$core -min 0              $scan_inputs
    set_output_delay {*}$core -max $output_budget $scan_outputs
    set_output_delay {*}$core -min 0              $scan_outputs

    # scan_en is static here; the flow times its tree from the clock edge.
    set_input_delay  {*}$core -max   0 $scan_enable
    set_input_delay  {*}$core -min   0 $scan_enable
} else {
    # Shift mode: every port takes half the 10 ns period
    set_input_delay  {*}$core -max 5000 [list {*}$segment_inputs {*}$scan_inputs {*}$scan_enable]
    set_input_delay  {*}$core -min    0 [list {*}$segment_inputs {*}$scan_inputs {*}$scan_enable]
    set_output_delay {*}$core -max 5000 [list {*}$llr_outputs {*}$scan_outputs]
    set_output_delay {*}$core -min    0 [list {*}$llr_outputs {*}$scan_outputs]
}
