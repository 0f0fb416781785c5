# The router's own per-net layer range: OpenROAD's global router takes one layer range
# for all signal nets, and the detailed router may still jog a rerouted net onto Metal5.
set_net_routing -layers $eco_signal_layers [lmap net $eco_nets {get_nets [$net getName]}]
