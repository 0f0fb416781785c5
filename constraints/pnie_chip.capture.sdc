# Scan capture: the cycle of a stuck-at test between a load and an unload. test_mode is 1
# throughout, so every domain's test clock mux selects the clk pad and every reset bypass
# takes rst_n. scan_en falls after the last shift edge, stays low for one capture edge of
# clk and rises again before the unload. It is therefore not held here but timed as a
# tester input: its buffer tree must settle at every scan-enable pin before the capture
# edge, and its rise after that edge must meet hold. Paths between the core, clk_div4,
# dec_clk, adc_clk and spi_sclk domains become paths on one clock through different trees
# and are timed as such, with no exception.

# mode strap
# test_mode selects clk at every test clock mux and the rst_n pad at every reset bypass.
set_case_analysis 1 [get_ports test_mode]

# tester clock
set capture_period 40.0
create_clock -name clk -period $capture_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# every input but the clock, scan_en and rst_n among them, with the tester's budgets
set tester_inputs [all_inputs -no_clocks]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
