# mode straps
# test_mode selects clk at every test clock mux and the rst_n pad at every reset
# bypass, and scan_en holds the scan flops in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# shift clock
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

set tester_inputs [all_inputs -no_clocks]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
