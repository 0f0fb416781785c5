name,figure,value
pnie_chip,bench_cycles,455674
pnie_chip,bench_idle_from_ns,14454
pnie_chip,bench_idle_to_ns,543554
pnie_chip,bench_pn420_frames_lost,0
pnie_chip,bench_pn420_frames_out,3
pnie_chip,bench_pn420_latency_cycles,23464
pnie_chip,bench_pn420_passes,3
pnie_chip,bench_pn945_frames_lost,0
pnie_chip,bench_pn945_frames_out,3
pnie_chip,bench_pn945_latency_cycles,28175
pnie_chip,bench_pn945_passes,2
pnie_chip,bench_workload_from_ns,1.6653e+06
pnie_chip,bench_workload_to_ns,3.04547e+06
pnie_chip,cell_area_um2,1.12302e+06
pnie_chip,core_area_um2,4.22549e+06
pnie_chip,die_area_um2,7.93549e+06
pnie_chip,excepted_endpoints,690
pnie_chip,exceptions,18
pnie_chip,hold_slack_ns,0.100246
pnie_chip,max_delays_ns,8.5
pnie_chip,period_ns,8.547
pnie_chip,power_mw,35.6026
pnie_chip,setup_slack_ns,1.20053
pnie_chip,synth_cells,55041
pnie_chip,timed_endpoints,67157
pnie_chip,wire_length_um,4.46272e+06
pnie_chip_eco1,bench_cycles,455674
pnie_chip_eco1,bench_idle_from_ns,14454
pnie_chip_eco1,bench_idle_to_ns,543554
pnie_chip_eco1,bench_pn420_frames_lost,0
pnie_chip_eco1,bench_pn420_frames_out,3
pnie_chip_eco1,bench_pn420_latency_cycles,23464
pnie_chip_eco1,bench_pn420_passes,3
pnie_chip_eco1,bench_pn945_frames_lost,0
pnie_chip_eco1,bench_pn945_frames_out,3
pnie_chip_eco1,bench_pn945_latency_cycles,28175
pnie_chip_eco1,bench_pn945_passes,2
pnie_chip_eco1,bench_workload_from_ns,1.6653e+06
pnie_chip_eco1,bench_workload_to_ns,3.04547e+06
pnie_chip_eco1,cell_area_um2,1.10688e+06
pnie_chip_eco1,core_area_um2,4.22549e+06
pnie_chip_eco1,die_area_um2,7.93549e+06
pnie_chip_eco1,excepted_endpoints,690
pnie_chip_eco1,exceptions,17
pnie_chip_eco1,hold_slack_ns,0.102541
pnie_chip_eco1,max_delays_ns,8.5
pnie_chip_eco1,period_ns,8.547
pnie_chip_eco1,power_mw,34.8128
pnie_chip_eco1,setup_slack_ns,1.04059
pnie_chip_eco1,synth_cells,53511
pnie_chip_eco1,timed_endpoints,35061
pnie_chip_eco1,wire_length_um,4.4618e+06
pnie_chip_eco2,bench_cycles,455674
pnie_chip_eco2,bench_idle_from_ns,14454
pnie_chip_eco2,bench_idle_to_ns,543554
pnie_chip_eco2,bench_pn420_frames_lost,0
pnie_chip_eco2,bench_pn420_frames_out,3
pnie_chip_eco2,bench_pn420_latency_cycles,23464
pnie_chip_eco2,bench_pn420_passes,3
pnie_chip_eco2,bench_pn945_frames_lost,0
pnie_chip_eco2,bench_pn945_frames_out,3
pnie_chip_eco2,bench_pn945_latency_cycles,28175
pnie_chip_eco2,bench_pn945_passes,2
pnie_chip_eco2,bench_workload_from_ns,1.6653e+06
pnie_chip_eco2,bench_workload_to_ns,3.04547e+06
pnie_chip_eco2,cell_area_um2,1.10688e+06
pnie_chip_eco2,core_area_um2,4.22549e+06
pnie_chip_eco2,die_area_um2,7.93549e+06
pnie_chip_eco2,excepted_endpoints,690
pnie_chip_eco2,exceptions,18
pnie_chip_eco2,hold_slack_ns,0.102541
pnie_chip_eco2,max_delays_ns,8.5
pnie_chip_eco2,period_ns,8.547
pnie_chip_eco2,power_mw,34.813
pnie_chip_eco2,setup_slack_ns,1.04059
pnie_chip_eco2,synth_cells,53511
pnie_chip_eco2,timed_endpoints,66273
pnie_chip_eco2,wire_length_um,4.46333e+06
