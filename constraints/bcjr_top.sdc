# ---------------------------------------------------------------
# bcjr_top.sdc  control top clocks, modes, budgets and crossings
# ---------------------------------------------------------------

# ===============================================================
# Mode and units
# ===============================================================

# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow leaves it unset
# and gets the functional clocks with scan_en free, so that the shift paths get
# hold repair. SDC_NO_DRIVERS=1 drops the input drivers for the sessions that
# write timing views. Times are in ps and loads in fF.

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
# Clocks
# ===============================================================

# The functional core period in ps is the grade's: 705 in release 1.2 at
# 1.418 GHz, 666 in speed grade 1500. Each configuration's modes and the flow
# give it as CORE_PERIOD_PS, 705 when none is given; make writes each grade's
# hand-off SDC with the period fixed in the next line. Shift mode sets 10 ns
# for the clock, and the reset and crossing bounds below take the functional
# period in both modes.
set func_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 705}]
if {$func_period ni {705 666}} {
    error "CORE_PERIOD_PS must be 705 or 666, not $func_period"
}
set core_period [dict get [list func $func_period shift 10000] $mode]
set apb_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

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
    # Scan enable selects the mode: 0 captures functional data, 1 shifts the chains and opens every clock gate.
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# ===============================================================
# Pads
# ===============================================================

# Drivers and loads of the specification's port budgets
if {$drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_clk]

# ===============================================================
# core_clk interfaces
# ===============================================================

set sample_inputs     [get_ports {smp_data* smp_valid smp_start}]
set llr_outputs       [get_ports {llr_data* llr_valid llr_tag*}]
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set scan_enable       [get_ports scan_en]

if {$mode eq "func"} {
    # Samples from the feeder at the west edge, LLRs to the Hamming decoder
    set_input_delay  {*}$core -max 280 $sample_inputs
    set_input_delay  {*}$core -min   0 $sample_inputs
    set_output_delay {*}$core -max 320 $llr_outputs
    set_output_delay {*}$core -min   0 $llr_outputs

    # Scan chains 0 to 4 carry no data here and take the sample and LLR budgets
    set_input_delay  {*}$core -max 280 $core_scan_inputs
    set_input_delay  {*}$core -min   0 $core_scan_inputs
    set_output_delay {*}$core -max 320 $core_scan_outputs
    set_output_delay {*}$core -min   0 $core_scan_outputs

    # scan_en is static here; the flow times its tree from the clock edge.
    set_input_delay  {*}$core -max   0 $scan_enable
    set_input_delay  {*}$core -min   0 $scan_enable

    # scan_en changes only between shift and capture, and is then held for at
    # least one 10 ns shift period. In the flow, which leaves it free, its
    # paths to core_clk registers and tiles get that period for setup. The
    # bound is on the port, so it also replaces the one-cycle crossing bound
    # of its apb_clk launch. Hold stays at the launch edge. Sign-off times
    # scan_en by case analysis in each mode.
    if {!$scan_held} {
        set_max_delay 10000 -from $scan_enable -to [get_clocks core_clk]
    }
} else {
    # Shift mode: every port takes half the 10 ns period
    set_input_delay  {*}$core -max 5000 [list {*}$sample_inputs {*}$core_scan_inputs {*}$scan_enable]
    set_input_delay  {*}$core -min    0 [list {*}$sample_inputs {*}$core_scan_inputs {*}$scan_enable]
    set_output_delay {*}$core -max 5000 [list {*}$llr_outputs {*}$core_scan_outputs]
    set_output_delay {*}$core -min    0 [list {*}$llr_outputs {*}$core_scan_outputs]
}

# ===============================================================
# apb_clk interfaces
# ===============================================================

set apb_inputs       [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs      [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_scan_inputs  [get_ports {scan_in[5]}]
set apb_scan_outputs [get_ports {scan_out[5]}]

# APB and scan chain 5 take half the 10 ns period in both modes.
set_input_delay  {*}$apb -max 5000 [list {*}$apb_inputs {*}$apb_scan_inputs]
set_input_delay  {*}$apb -min    0 [list {*}$apb_inputs {*}$apb_scan_inputs]
set_output_delay {*}$apb -max 5000 [list {*}$apb_outputs {*}$apb_scan_outputs]
set_output_delay {*}$apb -min    0 [list {*}$apb_outputs {*}$apb_scan_outputs]

# scan_en also reaches the scan flops of apb_clk.
if {$mode eq "func"} {
    set_input_delay {*}$apb -max    0 -add_delay $scan_enable
    set_input_delay {*}$apb -min    0 -add_delay $scan_enable
} else {
    set_input_delay {*}$apb -max 5000 -add_delay $scan_enable
    set_input_delay {*}$apb -min    0 -add_delay $scan_enable
}

# ===============================================================
# Asynchronous resets
# ===============================================================

set core_reset_stage [get_cells u_core_reset_tree.u_sync.first_stage*]
set apb_reset_stage  [get_cells u_apb_reset_sync.first_stage*]

# core_rst_n is asynchronous at the pin and enters only the first stage of its
# two-flop synchronizer. The bound keeps the pin's wire within one functional
# core cycle in both modes, and hold is cut because the second stage absorbs
# any arrival.
set_max_delay $func_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_stage
set_false_path -hold                    -from [get_ports core_rst_n] -to $core_reset_stage

# apb_rst_n likewise enters only the first stage of its synchronizer, bounded
# and with hold cut for the same reason.
set_max_delay $func_period -ignore_clock_latency -from [get_ports apb_rst_n]  -to $apb_reset_stage
set_false_path -hold                    -from [get_ports apb_rst_n]  -to $apb_reset_stage

# The tops built with the reset crossings' patch also take apb_rst_n into a
# core_clk synchronizer, for the commit crossing. Same bound and reason.
set apb_pin_stage [get_cells -quiet u_apb_pin_sync.first_stage*]
if {[llength $apb_pin_stage] > 0} {
    set_max_delay $func_period -ignore_clock_latency -from [get_ports apb_rst_n] -to $apb_pin_stage
    set_false_path -hold                    -from [get_ports apb_rst_n] -to $apb_pin_stage
}

# ===============================================================
# Crossings between core_clk and apb_clk
# ===============================================================

# APB to core: the commit and snapshot requests enter two-flop synchronizers,
# and the commit holding register is read by the core copy only after its
# synchronized request rose, with the holder frozen until the handshake is
# idle again. The clocks are asynchronous, so the bound of one functional core
# cycle, in both modes, replaces the cycle check and keeps the holder's bits
# within one core edge of each other; hold is cut because the handshake keeps
# the data still.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_false_path -hold                    -from [get_clocks apb_clk]  -to [get_clocks core_clk]

# Core to APB: the acknowledges, the configuration request level and the
# core-alive flag enter two-flop synchronizers, and the counter snapshot and
# its fail flag are read only while the synchronized acknowledge is high. In
# the tops built with the reset crossings' patch both are written once for
# each request, as the core first acknowledges it, and keep still until the
# request falls. In release 1.2's top the first acknowledge after a short
# core reset writes the fail flag again, which can meet the APB side's
# answer. Bounded to one functional core cycle and hold cut as above.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold                    -from [get_clocks core_clk] -to [get_clocks apb_clk]
