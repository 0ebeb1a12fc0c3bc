name,figure,value
isp_tile,bench_cycles,49850
isp_tile,bench_cycles_per_pixel,2
isp_tile,cell_area_um2,5693.37
isp_tile,core_area_um2,7511.62
isp_tile,die_area_um2,7850.34
isp_tile,excepted_endpoints,0
isp_tile,exceptions,2
isp_tile,hold_slack_ns,0.007509
isp_tile,period_ns,0.625
isp_tile,power_mw,6.47297
isp_tile,setup_slack_ns,0.003714
isp_tile,synth_cells,26896
isp_tile,timed_endpoints,32498
isp_tile,wire_length_um,176778
isp_tile-eco2,bench_cycles,49850
isp_tile-eco2,bench_cycles_per_pixel,2
isp_tile-eco2,cell_area_um2,5752.47
isp_tile-eco2,core_area_um2,7511.62
isp_tile-eco2,die_area_um2,7850.34
isp_tile-eco2,excepted_endpoints,0
isp_tile-eco2,exceptions,2
isp_tile-eco2,hold_slack_ns,0.008717
isp_tile-eco2,period_ns,0.667
isp_tile-eco2,power_mw,8.68541
isp_tile-eco2,setup_slack_ns,0.044153
isp_tile-eco2,synth_cells,26631
isp_tile-eco2,timed_endpoints,32478
isp_tile-eco2,wire_length_um,180785
isp_top,bench_cycles,49850
isp_top,bench_cycles_per_pixel,2
isp_top,cell_area_um2,8302.51
isp_top,core_area_um2,80173.7
isp_top,die_area_um2,193649
isp_top,excepted_endpoints,0
isp_top,exceptions,2
isp_top,hold_slack_ns,0.00953
isp_top,period_ns,0.625
isp_top,power_mw,147.619
isp_top,setup_slack_ns,0.00972
isp_top,synth_cells,27968
isp_top,timed_endpoints,44452
isp_top,wire_length_um,956388
isp_top-eco2,bench_cycles,49850
isp_top-eco2,bench_cycles_per_pixel,2
isp_top-eco2,cell_area_um2,8329.73
isp_top-eco2,core_area_um2,80173.7
isp_top-eco2,die_area_um2,193649
isp_top-eco2,excepted_endpoints,0
isp_top-eco2,exceptions,2
isp_top-eco2,hold_slack_ns,0.008737
isp_top-eco2,period_ns,0.667
isp_top-eco2,power_mw,238.662
isp_top-eco2,setup_slack_ns,0.022146
isp_top-eco2,synth_cells,28165
isp_top-eco2,timed_endpoints,43736
isp_top-eco2,wire_length_um,934821
