name,figure,value
isp_tile,bench_cycles,49850
isp_tile,bench_cycles_per_pixel,2
isp_tile,cell_area_um2,5755.8
isp_tile,core_area_um2,7511.62
isp_tile,die_area_um2,7850.34
isp_tile,excepted_endpoints,0
isp_tile,exceptions,2
isp_tile,hold_slack_ns,0.00747
isp_tile,period_ns,0.667
isp_tile,power_mw,8.30896
isp_tile,setup_slack_ns,0.013311
isp_tile,synth_cells,26450
isp_tile,timed_endpoints,32478
isp_tile,wire_length_um,178956
isp_tile-eco1,bench_cycles,49850
isp_tile-eco1,bench_cycles_per_pixel,2
isp_tile-eco1,cell_area_um2,5770.41
isp_tile-eco1,core_area_um2,7511.62
isp_tile-eco1,die_area_um2,7850.34
isp_tile-eco1,excepted_endpoints,0
isp_tile-eco1,exceptions,2
isp_tile-eco1,hold_slack_ns,0.00747
isp_tile-eco1,period_ns,0.667
isp_tile-eco1,power_mw,8.34547
isp_tile-eco1,setup_slack_ns,0.013373
isp_tile-eco1,synth_cells,26738
isp_tile-eco1,timed_endpoints,32478
isp_tile-eco1,wire_length_um,181443
isp_top,bench_cycles,49850
isp_top,bench_cycles_per_pixel,2
isp_top,cell_area_um2,8129.5
isp_top,core_area_um2,80173.7
isp_top,die_area_um2,193649
isp_top,excepted_endpoints,0
isp_top,exceptions,2
isp_top,hold_slack_ns,0.008891
isp_top,period_ns,0.667
isp_top,power_mw,233.281
isp_top,setup_slack_ns,0.018988
isp_top,synth_cells,27551
isp_top,timed_endpoints,43736
isp_top,wire_length_um,948745
isp_top-eco1,bench_cycles,49850
isp_top-eco1,bench_cycles_per_pixel,2
isp_top-eco1,cell_area_um2,8129.5
isp_top-eco1,core_area_um2,80173.7
isp_top-eco1,die_area_um2,193649
isp_top-eco1,excepted_endpoints,0
isp_top-eco1,exceptions,2
isp_top-eco1,hold_slack_ns,0.008891
isp_top-eco1,period_ns,0.667
isp_top-eco1,power_mw,233.719
isp_top-eco1,setup_slack_ns,0.018889
isp_top-eco1,synth_cells,27551
isp_top-eco1,timed_endpoints,43736
isp_top-eco1,wire_length_um,948745
