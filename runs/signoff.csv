name,figure,value
bcg_lane,bench_cycles_per_iteration,10251
bcg_lane,bench_gather_latency,5
bcg_lane,cell_area_um2,6256.96
bcg_lane,core_area_um2,23283.9
bcg_lane,die_area_um2,23415.3
bcg_lane,excepted_endpoints,0
bcg_lane,exceptions,2
bcg_lane,hold_slack_ns,0.002533
bcg_lane,period_ns,1.111
bcg_lane,power_mw,57.1701
bcg_lane,setup_slack_ns,0.021437
bcg_lane,synth_cells,42069
bcg_lane,timed_endpoints,24112
bcg_lane,wire_length_um,303080
