source flow/setup.tcl
source flow/settings.tcl
source flow/scan.tcl
source flow/checks.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers

# a first placement gives the flops the places that the chains follow
global_placement -density 0.55
scan_stitch_chains

global_placement -timing_driven -incremental -density 0.55
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement

set reports $flow_dir/place
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/wns.txt
report_tns -digits 3 >> $reports/wns.txt
report_checks -path_delay max -group_path_count 1 -digits 3 > $reports/paths.txt
report_checks -path_delay max -group_path_count 50 -format end -digits 3 > $reports/ends.txt
report_checks -path_delay min -group_path_count 1 -digits 3 > $reports/hold.txt

check_endpoints $reports/unconstrained.txt
check_supplies

save_stage place
