# ============================================================================
# case.sdc : clock and ports of the flat stand-in
# ============================================================================

create_clock -name clk -period 854 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -cell_delay 0.95
set macro_late 1.166
set_input_delay 340 -clock clk [get_ports d]
set_output_delay 385 -clock clk [get_ports q]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
