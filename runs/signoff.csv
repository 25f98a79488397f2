name,figure,value
abt_tile,cell_area_um2,2396.3
abt_tile,core_area_um2,3862.55
abt_tile,die_area_um2,4169.78
abt_tile,excepted_endpoints,0
abt_tile,exceptions,1
abt_tile,hold_slack_ns,0.008316
abt_tile,period_ns,0.889
abt_tile,power_mw,12.2624
abt_tile,setup_slack_ns,0.028302
abt_tile,synth_cells,15052
abt_tile,timed_endpoints,12098
abt_tile,wire_length_um,65396.1
abt_tile_1200,cell_area_um2,2399.42
abt_tile_1200,core_area_um2,3862.55
abt_tile_1200,die_area_um2,4169.78
abt_tile_1200,excepted_endpoints,0
abt_tile_1200,exceptions,1
abt_tile_1200,hold_slack_ns,0.007802
abt_tile_1200,period_ns,0.833
abt_tile_1200,power_mw,13.2984
abt_tile_1200,setup_slack_ns,0.029025
abt_tile_1200,synth_cells,14956
abt_tile_1200,timed_endpoints,12098
abt_tile_1200,wire_length_um,65071.9
abt_tile_spares,cell_area_um2,2399.91
abt_tile_spares,core_area_um2,3862.55
abt_tile_spares,die_area_um2,4169.78
abt_tile_spares,excepted_endpoints,0
abt_tile_spares,exceptions,1
abt_tile_spares,hold_slack_ns,0.007483
abt_tile_spares,period_ns,0.889
abt_tile_spares,power_mw,12.2238
abt_tile_spares,setup_slack_ns,0.028952
abt_tile_spares,synth_cells,15052
abt_tile_spares,timed_endpoints,12098
abt_tile_spares,wire_length_um,65236.3
abt_top,bench_latency_cycles,16
abt_top,bench_tile_cycles,4096
abt_top,cell_area_um2,2732.31
abt_top,core_area_um2,154978
abt_top,die_area_um2,155913
abt_top,elements_per_cycle,32
abt_top,excepted_endpoints,592
abt_top,exceptions,11
abt_top,hold_slack_ns,0.003716
abt_top,max_delays_ns,13.389
abt_top,period_ns,0.889
abt_top,power_mw,252.164
abt_top,setup_slack_ns,0.027881
abt_top,synth_cells,7592
abt_top,timed_endpoints,24900
abt_top,wire_length_um,378986
abt_top12,bench_latency_cycles,16
abt_top12,bench_tile_cycles,5504
abt_top12,cell_area_um2,2196.68
abt_top12,core_area_um2,134618
abt_top12,die_area_um2,135489
abt_top12,elements_per_cycle,23.814
abt_top12,excepted_endpoints,598
abt_top12,exceptions,11
abt_top12,hold_slack_ns,0.006836
abt_top12,max_delays_ns,13.389
abt_top12,period_ns,0.889
abt_top12,power_mw,201.237
abt_top12,setup_slack_ns,0.033384
abt_top12,synth_cells,6218
abt_top12,timed_endpoints,19759
abt_top12,wire_length_um,294751
abt_top_1200,bench_latency_cycles,16
abt_top_1200,bench_tile_cycles,4096
abt_top_1200,cell_area_um2,2822.67
abt_top_1200,core_area_um2,154978
abt_top_1200,die_area_um2,155913
abt_top_1200,elements_per_cycle,32
abt_top_1200,excepted_endpoints,598
abt_top_1200,exceptions,11
abt_top_1200,hold_slack_ns,0.004169
abt_top_1200,max_delays_ns,13.333
abt_top_1200,period_ns,0.833
abt_top_1200,power_mw,271.749
abt_top_1200,setup_slack_ns,0.025866
abt_top_1200,synth_cells,7589
abt_top_1200,timed_endpoints,24915
abt_top_1200,wire_length_um,382590
abt_top_eco,bench_latency_cycles,16
abt_top_eco,bench_tile_cycles,4096
abt_top_eco,cell_area_um2,2738.04
abt_top_eco,core_area_um2,154978
abt_top_eco,die_area_um2,155913
abt_top_eco,elements_per_cycle,32
abt_top_eco,excepted_endpoints,598
abt_top_eco,exceptions,11
abt_top_eco,hold_slack_ns,0.003716
abt_top_eco,max_delays_ns,13.389
abt_top_eco,period_ns,0.889
abt_top_eco,power_mw,252.175
abt_top_eco,setup_slack_ns,0.028343
abt_top_eco,synth_cells,7589
abt_top_eco,timed_endpoints,24915
abt_top_eco,wire_length_um,379554
abt_top_metal_eco,bench_latency_cycles,16
abt_top_metal_eco,bench_tile_cycles,4096
abt_top_metal_eco,cell_area_um2,2868.72
abt_top_metal_eco,core_area_um2,154978
abt_top_metal_eco,die_area_um2,155913
abt_top_metal_eco,elements_per_cycle,32
abt_top_metal_eco,excepted_endpoints,602
abt_top_metal_eco,exceptions,11
abt_top_metal_eco,hold_slack_ns,0.002765
abt_top_metal_eco,max_delays_ns,13.389
abt_top_metal_eco,period_ns,0.889
abt_top_metal_eco,power_mw,252.916
abt_top_metal_eco,setup_slack_ns,0.019844
abt_top_metal_eco,synth_cells,7591
abt_top_metal_eco,timed_endpoints,24915
abt_top_metal_eco,wire_length_um,384330
abt_top_spares,bench_latency_cycles,16
abt_top_spares,bench_tile_cycles,4096
abt_top_spares,cell_area_um2,2868.72
abt_top_spares,core_area_um2,154978
abt_top_spares,die_area_um2,155913
abt_top_spares,elements_per_cycle,32
abt_top_spares,excepted_endpoints,598
abt_top_spares,exceptions,11
abt_top_spares,hold_slack_ns,0.002765
abt_top_spares,max_delays_ns,13.389
abt_top_spares,period_ns,0.889
abt_top_spares,power_mw,252.915
abt_top_spares,setup_slack_ns,0.019844
abt_top_spares,synth_cells,7589
abt_top_spares,timed_endpoints,24915
abt_top_spares,wire_length_um,383013
