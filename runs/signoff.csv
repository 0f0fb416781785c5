name,figure,value
pnie_chip,bench_cycles,364728
pnie_chip,bench_idle_from_ns,13132
pnie_chip,bench_idle_to_ns,542232
pnie_chip,bench_pn420_frames_lost,0
pnie_chip,bench_pn420_frames_out,3
pnie_chip,bench_pn420_latency_cycles,30055
pnie_chip,bench_pn420_passes,3
pnie_chip,bench_pn945_frames_lost,0
pnie_chip,bench_pn945_frames_out,3
pnie_chip,bench_pn945_latency_cycles,34873
pnie_chip,bench_pn945_passes,2
pnie_chip,bench_workload_from_ns,1.72123e+06
pnie_chip,bench_workload_to_ns,3.1014e+06
pnie_chip,cell_area_um2,1.28805e+06
pnie_chip,core_area_um2,4.60463e+06
pnie_chip,die_area_um2,8.45646e+06
pnie_chip,excepted_endpoints,674
pnie_chip,exceptions,17
pnie_chip,hold_slack_ns,0.029195
pnie_chip,max_delays_ns,8.5
pnie_chip,period_ns,8.547
pnie_chip,power_mw,38.8993
pnie_chip,setup_slack_ns,1.30259
pnie_chip,synth_cells,64635
pnie_chip,timed_endpoints,38249
pnie_chip,wire_length_um,4.7004e+06
