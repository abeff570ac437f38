# ============================================================================
# rmc_slice.sdc : slice constraints for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Without SIGNOFF_MODE the flow reads the functional clock with scan_en and
# test_mode left free, so that shift paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func func_fresh shift shift_fresh}} {
  error "rmc_slice.sdc: unknown mode $mode"
}
set shift [expr {$mode in {shift shift_fresh}}]
set fresh [expr {$mode in {func_fresh shift_fresh}}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ----------------------------------------------------------------------------
# Clock (ps, fF)
# ----------------------------------------------------------------------------
set core_period [expr {$shift ? 10000 : 854}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
if {$fresh} {
  set cell_late  1.05
  set macro_late 1.10
} else {
  set cell_late  1.113
  set macro_late 1.166
}
set_timing_derate -late  -cell_delay $cell_late
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -net_delay  0.95

# SRAM views are typical only
set_timing_derate -late  -cell_delay $macro_late [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90        [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Static in every sign-off mode: low in the functional modes, high in shift,
# which opens every clock gate and bypasses the reset synchroniser.
if {$mode ne "flow"} {
  set_case_analysis $shift [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Transition, drivers and loads
# ----------------------------------------------------------------------------
set_max_transition 120 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# Timing views are written without port drivers, because the clock driver
# would be counted into every arc of the view.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The budgets split each cycle with the top. An issue leaves the top's input
# register at the spine end of the west channel and passes the pseudo-event
# select in the spine. The farthest slice pin is about 254 um away (104 um
# across and 149 um along the spine). At 0.5 ps/um of buffered wire in the
# aged slow corner, plus 60 ps from clock to output and 80 ps of select, the
# top needs about 270 ps and keeps 400 ps. The slice keeps
# 429 ps for its group compare and the lanes' select copies.
# Results leave registers beside the slice pins and cross up to 150 um of
# spine into the credit merge, the retransmit queue and the timer write
# select. With 58 ps of derated SRAM setup that takes about 250 ps, so the
# top keeps 550 ps and the slice 279 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set issue_budget    400
set result_budget   550
set scan_in_budget  [expr {$shift ? 4000 : $issue_budget}]
set scan_out_budget [expr {$shift ? 4000 : $result_budget}]

# Issue
set issue_inputs [get_ports -filter "direction == input" sl_evt_*]
set_input_delay {*}$core -max $issue_budget $issue_inputs
set_input_delay {*}$core -min 0             $issue_inputs

# Results
set result_outputs [get_ports -filter "direction == output" {sl_evt_* sl_crd_* sl_rtx_* sl_tmr_*}]
set_output_delay {*}$core -max $result_budget $result_outputs
set_output_delay {*}$core -min 0              $result_outputs

# Scan, timed like the issue and results in the functional modes
set_input_delay  {*}$core -max $scan_in_budget  [get_ports scan_in*]
set_input_delay  {*}$core -min 0                [get_ports scan_in*]
set_output_delay {*}$core -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0                [get_ports scan_out*]

# Test controls are static, so the flow only buffers them within one cycle
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# Synthesis times the reset as a plain input, because it leaves every enable
# behind an exception without a clock gate.
if {[info exists ::sdc_for_synthesis]} {
  set_input_delay {*}$core -max 0 [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
} else {
  # The core reset arrives from the top's synchroniser and is synchronised
  # again here, so it is bounded to one core period and has no hold check.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}
