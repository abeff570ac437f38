# ============================================================================
# calella_rmc.sdc : top constraints for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Without SIGNOFF_MODE the flow reads the functional clocks with scan_en and
# test_mode left free, so that shift paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func func_fresh shift shift_fresh}} {
  error "calella_rmc.sdc: unknown mode $mode"
}
set shift [expr {$mode in {shift shift_fresh}}]
set fresh [expr {$mode in {func_fresh shift_fresh}}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ----------------------------------------------------------------------------
# Clocks (ps, fF)
# ----------------------------------------------------------------------------
set core_period [expr {$shift ? 10000 : 854}]
set ring_period 10000
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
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
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -late  -cell_delay $macro_late $srams
set_timing_derate -early -cell_delay 0.90        $srams

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Static in every sign-off mode: low in the functional modes, high in shift,
# which opens every clock gate and bypasses the reset synchronisers.
if {$mode ne "flow"} {
  set_case_analysis $shift [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Transition, drivers and loads
# ----------------------------------------------------------------------------
set_max_transition 120 [current_design]
set_max_transition 60 -clock_path [all_clocks]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" {crd_* rtx_*}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set event_budget      340
set credit_budget     385
set retransmit_budget 470
set ring_budget       4000
set scan_out_budget   [expr {$shift ? 4000 : 340}]
set scan_in_budget    [expr {$shift || $mode eq "flow" ? 4000 : 340}]
set top_scan_in_budget [expr {$shift ? 4000 : 340}]

# Events
set event_inputs  [get_ports -filter "direction == input" evt_*]
set event_outputs [get_ports -filter "direction == output" evt_*]
set_input_delay  {*}$core -max $event_budget $event_inputs
set_input_delay  {*}$core -min 0             $event_inputs
set_output_delay {*}$core -max $event_budget $event_outputs
set_output_delay {*}$core -min 0             $event_outputs

# Credits
set_output_delay {*}$core -max $credit_budget [get_ports crd_*]
set_output_delay {*}$core -min 0              [get_ports crd_*]

# Retransmit requests
set retransmit_inputs  [get_ports -filter "direction == input" rtx_*]
set retransmit_outputs [get_ports -filter "direction == output" rtx_*]
set_input_delay  {*}$core -max $retransmit_budget $retransmit_inputs
set_input_delay  {*}$core -min 0                  $retransmit_inputs
set_output_delay {*}$core -max $retransmit_budget $retransmit_outputs
set_output_delay {*}$core -min 0                  $retransmit_outputs

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring -max $ring_budget $ring_inputs
set_input_delay  {*}$ring -min 0            $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0            $ring_outputs

# Scan, chain 39 on the ring clock and the rest on the core clock. The
# functional modes time the scan ports like the events. The flow gives the
# slices' scan_in (chains 0 to 31) its shift budget, since its setup is timed
# against the shift period below. The top's own chains (32 to 38) keep the
# event budget in the flow too: their first flops stand up to 220 um from the
# south edge, and left to the shift budget their wires came 19 ps short of
# the functional modes' budget.
set core_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set slice_scan_in [get_ports [lmap chain [lrange $core_chains 0 31] {format {scan_in[%d]} $chain}]]
set top_scan_in   [get_ports [lmap chain [lrange $core_chains 32 end] {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set ring_scan_in  [get_ports {scan_in[39]}]
set ring_scan_out [get_ports {scan_out[39]}]
set_input_delay  {*}$core -max $scan_in_budget     $slice_scan_in
set_input_delay  {*}$core -max $top_scan_in_budget $top_scan_in
set_input_delay  {*}$core -min 0                $core_scan_in
set_output_delay {*}$core -max $scan_out_budget $core_scan_out
set_output_delay {*}$core -min 0                $core_scan_out
set_input_delay  {*}$ring -max $scan_in_budget  $ring_scan_in
set_input_delay  {*}$ring -min 0                $ring_scan_in
set_output_delay {*}$ring -max $scan_out_budget $ring_scan_out
set_output_delay {*}$ring -min 0                $ring_scan_out

# Test controls are static, so the flow only buffers them within one cycle
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Synthesis times the resets as plain inputs, because it leaves every enable
# behind an exception without a clock gate.
if {[info exists ::sdc_for_synthesis]} {
  set_input_delay {*}$core -max 0 [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$ring -max 0 [get_ports ring_rst_n]
  set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
} else {
  # Each reset is asserted asynchronously and released through its own
  # synchroniser, so it has a bound and no hold check. While test_mode is
  # high (shift) or free (the flow's own mode), the synchroniser's bypass
  # passes the assertion straight to the synchronously reset registers at
  # any time within a cycle. The core reset is therefore bounded to two
  # periods and takes hold from the third edge after assertion, and the ring
  # reset to one of its own periods. In the functional modes the bypass is
  # cut by case analysis and the bound reaches only the synchroniser's clear.
  set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
  set_false_path -hold -from [get_ports ring_rst_n]
}

# Every slice synchronises the core reset again through two stages of its
# own, and evt_ready stays low until every slice reports sl_evt_ready after
# its clear sequence. A late release at one slice only delays its own clear,
# and assertion is asynchronous at both levels, so the slice reset pins are
# bounded to three functional periods and have no hold check.
# The bound is given from the reset synchroniser's output and, for the
# asynchronous assertion through its flops, from the rst_n port too, since
# the port's own bound would win there.
# The slice's own crossing check shows that its reset pin reaches only the
# clear pins of its two-stage synchroniser in the functional modes, so a
# removal miss there can only move that slice's release by one cycle.
# A slice read as its timing view ends the path at its reset pin. Read flat,
# that pin is hierarchical and the path passes it, so the bound names it as
# -through there.
set slice_reset_bound [expr {3 * 854}]
set slice_resets [get_pins {u_slice0/rst_n u_slice1/rst_n u_slice2/rst_n u_slice3/rst_n}]
set slice_reset_side -to
if {[llength [get_cells -quiet u_slice0/*]] > 0} {
  set slice_reset_side -through
}
set_max_delay -ignore_clock_latency $slice_reset_bound $slice_reset_side $slice_resets
set_false_path -hold $slice_reset_side $slice_resets
if {![info exists ::sdc_for_synthesis]} {
  set_max_delay -ignore_clock_latency $slice_reset_bound -from [get_ports rst_n] $slice_reset_side $slice_resets
}

# ----------------------------------------------------------------------------
# Scan into the slices in the functional modes
# ----------------------------------------------------------------------------
# The functional modes hold scan_en low by case analysis, so each slice's
# scan_in reaches only deselected SI pins inside the slice. The equivalence
# proof of each level against its RTL, with scan_en held at 0, shows that no
# register or output depends on scan_in there. Neither the
# slice's view nor the flop's setup arc shows that, so setup from scan_in
# through the slice pins is false there. Hold stays checked. The exception
# names the pins as -through, which serves the view and the flat netlist.
if {!$shift && $mode ne "flow"} {
  set slice_scan_inputs [get_pins {u_slice0/scan_in* u_slice1/scan_in* u_slice2/scan_in* u_slice3/scan_in*}]
  set_false_path -setup -from $core_scan_in -through $slice_scan_inputs
}

# ----------------------------------------------------------------------------
# Test paths in the flow's own mode
# ----------------------------------------------------------------------------
# The flow leaves scan_en and test_mode free so that shift paths get hold
# repair. Every sign-off mode holds both by case analysis, and scan_in
# carries data only in shift, where the core clock has 10 ns. Their setup
# is therefore timed against eleven functional periods (9.39 ns), and hold
# stays on the launching edge as in shift. The top's own chains are left
# out, since they keep the event budget (above).
if {$mode eq "flow" && ![info exists ::sdc_for_synthesis]} {
  set shift_cycles [expr {int(10000 / $core_period)}]
  set test_inputs [get_ports {scan_en test_mode scan_in*}]
  set shift_inputs [concat [get_ports {scan_en test_mode}] $slice_scan_in]
  set_multicycle_path -setup $shift_cycles -from $shift_inputs -to [get_clocks clk]
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -from $shift_inputs -to [get_clocks clk]

  # Into the ring domain the same inputs are bounded to the shift period in
  # place of the functional crossing bound.
  set_max_delay -ignore_clock_latency 10000 -from $test_inputs -to [get_clocks ring_clk]
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# The ring and core clocks are asynchronous. Each crossing is a handshake
# through a synchroniser, or a word held until its synchronised flag
# arrives, so every path between them is bounded to one functional core
# period and has no hold check.
set crossing_bound 854
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
