# mode straps
# test_mode and scan_en are strapped low in the application and only the scan mode
# raises them, so the test muxes pass the functional clocks and resets and the scan
# flops take their functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan flop's Liberty checks SCD whatever SCE holds. With scan_en low the pin
# is never captured, so its checks are left to the scan mode.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]

# core clock
set core_period 8.547
create_clock -name clk -period $core_period [get_ports clk]

# decoder bus
create_generated_clock -name clk_div4 -source [get_ports clk] -divide_by 4 \
    [get_pins u_core/u_clock_reset/u_clk_div4_buf/X]
create_generated_clock -name dec_clk -source [get_pins u_core/u_clock_reset/u_clk_div4_buf/X] \
    -master_clock clk_div4 -divide_by 1 [get_ports dec_clk]

set dec_outputs [get_ports {dec_valid dec_sof dec_data[*] dec_csi[*]}]
set_output_delay -clock dec_clk -max 8.5 $dec_outputs
set_output_delay -clock dec_clk -min 0.0 $dec_outputs
set_output_delay -clock dec_clk -clock_fall -max 8.5 -add_delay $dec_outputs
set_output_delay -clock dec_clk -clock_fall -min 0.0 -add_delay $dec_outputs

# sample bus, I with the rising edge of adc_clk and Q with the falling edge
set adc_period 132.275
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]

set adc_inputs [get_ports {adc_valid adc_data[*]}]
set_input_delay -clock adc_clk -max 26.0 $adc_inputs
set_input_delay -clock adc_clk -min 0.0 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -max 26.0 -add_delay $adc_inputs
set_input_delay -clock adc_clk -clock_fall -min 0.0 -add_delay $adc_inputs

# spi, mode 0
set spi_period 50.0
create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]

set_input_delay -clock spi_sclk -max 20.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_mosi]
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# every clock
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# asynchronous pins
set crossing_bound 8.5
set async_inputs [get_ports {rst_n spi_cs_n bist_start}]
set async_outputs [get_ports {irq bist_done bist_fail}]

# These inputs follow no clock. rst_n and spi_cs_n drive asynchronous clears, and
# spi_cs_n and bist_start enter through synchronizers, so each path is bounded in
# length and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# irq, bist_done and bist_fail are levels that the host reads at any time
set_max_delay $crossing_bound -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# clock domain crossings
# adc_clk, spi_sclk and clk are mutually asynchronous. Every crossing goes through a
# Gray-coded FIFO pointer, a toggle with held data or a two-flop synchronizer, so the
# path length is bounded and hold does not apply.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
