# floorplan
set core_utilization 0.52
# share of cell area that placement adds in buffers, tie cells and sizing
set placement_growth 0.06
# share that spare cells, the clock tree and hold repair add after placement, so that the
# routed layout lands on the 52% (6.9% on the first routed layout, d822948)
set backend_growth 0.07
set least_core_side 1850.0
# outline frozen with the RTL at c82a887: die and core as that design's 52% gives them
set frozen_die_side 2908
set frozen_core {381.60 381.78 2526.24 2528.82}
set pad_ring_offset 140.0
set pad_depth 180.0
set pad_to_core 60.0
set pad_pitch 90.0
set pin_keepout 40.0
set side_keepout 10.0
set north_logic_share 0.42

# scan
set scan_chains 8
set scan_flop sg13g2_sdfrbpq_1
set lockup_latch sg13g2_dllrq_1

# spare cells
# Groups stand on a checkerboard of the pitch, which reaches every point within
# one pitch along x plus y, and legalization may move a group by a few microns.
# The pitch fixes the number of groups, so the mix sets the share of instances:
# eight cells a group give 1.5% of the revision 1.1 layout. A tied nand or nor
# serves as an inverter, and the mux as a buffer.
set spare_gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set spare_pitch 140.0
set spare_reach 140.0
set spare_limit 150.0
set spare_sample_step 10.0

# clock tree
set clock_gate_cell sg13g2_slgcp_1
set cts_fanout 8
set cts_buffer_distance 150.0
set clock_buffer_cell sg13g2_buf_4
set clock_delay_cell sg13g2_buf_1
set divider_buffer_cell sg13g2_buf_1
# SRAM clock pins run ahead of their registers (planned 0.3 to 0.6 ns at the slow
# corner), which gives the read its margin and halves the hold repair on the inputs
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_driver_cell sg13g2_buf_8
set sram_advance 0.45
set sram_advance_step 0.1
set sram_output_buffer_cell sg13g2_buf_2
set sram_output_span 100.0
# registers on port paths must lie within 3% of the scan period of their clock's
# mean, so no register leads it by more than half that
set register_lead_limit 0.6
# repair margins after the tree; the hold margin covers the SRAM inputs
set cts_setup_margin 0.1
set cts_hold_margin 0.1
set repair_cap_margin 10
set repair_slew_margin 10
set output_delay_cell sg13g2_dlygate4sd3_1
set output_hold_margin 0.25

# routing
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
# The vertical layers Metal2 and Metal4 hold back fewer tracks, as the channels
# between the macros carry all the traffic between the logic regions. The horizontal
# layers hold back a quarter: at 0.3 one edge at the corridor corner of FB2 overflowed
# by a track after repair.
set route_layer_adjustments {Metal2 0.2 Metal3 0.25 Metal4 0.05 Metal5 0.25}
# Sign-off extracts the slow corner at maximum RC, which leaves up to 0.4 ns less
# setup slack than the global routes show on long nets of small cells, so repair
# aims past that.
set route_setup_margin 0.5
set route_hold_margin 0.05
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# The row fill takes the widest cell that fits first, so decap cells fill every
# gap of four sites or more and fill cells only the rest.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
