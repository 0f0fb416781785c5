# floorplan
set core_utilization 0.52
# share of cell area that placement adds in buffers, tie cells and sizing
set placement_growth 0.06
set least_core_side 1850.0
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

# routing
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
