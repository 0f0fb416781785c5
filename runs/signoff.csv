name,figure,value
pnie_chip,bench_cycles,455518
pnie_chip,bench_idle_from_ns,13132
pnie_chip,bench_idle_to_ns,542232
pnie_chip,bench_pn420_frames_lost,0
pnie_chip,bench_pn420_frames_out,3
pnie_chip,bench_pn420_latency_cycles,23467
pnie_chip,bench_pn420_passes,3
pnie_chip,bench_pn945_frames_lost,0
pnie_chip,bench_pn945_frames_out,3
pnie_chip,bench_pn945_latency_cycles,28174
pnie_chip,bench_pn945_passes,2
pnie_chip,bench_workload_from_ns,1.66396e+06
pnie_chip,bench_workload_to_ns,3.04413e+06
pnie_chip,cell_area_um2,1.10688e+06
pnie_chip,core_area_um2,4.22549e+06
pnie_chip,die_area_um2,7.93549e+06
pnie_chip,excepted_endpoints,690
pnie_chip,exceptions,17
pnie_chip,hold_slack_ns,0.102544
pnie_chip,max_delays_ns,8.5
pnie_chip,period_ns,8.547
pnie_chip,power_mw,34.8073
pnie_chip,setup_slack_ns,1.04076
pnie_chip,synth_cells,52951
pnie_chip,timed_endpoints,35061
pnie_chip,wire_length_um,4.45998e+06
