name,figure,value
bcg_cluster,bench_cycles_per_iteration,10251
bcg_cluster,bench_gather_latency,5
bcg_cluster,cell_area_um2,4436.97
bcg_cluster,core_area_um2,110990
bcg_cluster,die_area_um2,111244
bcg_cluster,die_aspect_height,0.975376
bcg_cluster,die_aspect_width,1.02525
bcg_cluster,excepted_endpoints,0
bcg_cluster,exceptions,1
bcg_cluster,hold_slack_ns,0.003159
bcg_cluster,period_ns,1.111
bcg_cluster,power_mw,272.008
bcg_cluster,setup_slack_ns,0.014609
bcg_cluster,synth_cells,28323
bcg_cluster,timed_endpoints,28563
bcg_cluster,wire_length_um,294842
bcg_lane,bench_cycles_per_iteration,10251
bcg_lane,bench_gather_latency,5
bcg_lane,cell_area_um2,6028.99
bcg_lane,core_area_um2,22321.2
bcg_lane,die_area_um2,22439.2
bcg_lane,excepted_endpoints,0
bcg_lane,exceptions,1
bcg_lane,hold_slack_ns,0.003549
bcg_lane,period_ns,1.111
bcg_lane,power_mw,57.0634
bcg_lane,setup_slack_ns,0.024506
bcg_lane,synth_cells,42643
bcg_lane,timed_endpoints,29573
bcg_lane,wire_length_um,305572
