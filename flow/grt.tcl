source flow/setup.tcl
source flow/settings.tcl

load_stage place
set_routing_layers -signal $signal_layers

# more room held back on the crowded lower layers, which keeps detailed routing short
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set reports $flow_dir/grt
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/wns.txt
report_tns -digits 3 >> $reports/wns.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/paths.txt

save_stage grt
