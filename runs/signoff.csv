name,figure,value
gibbon_ske,bench_band_error,4
gibbon_ske,bench_frame_pair_cycles,5632
gibbon_ske,bench_lanes,2
gibbon_ske,bench_passthrough_cycles,3
gibbon_ske,cell_area_um2,8292.16
gibbon_ske,core_area_um2,28415.1
gibbon_ske,die_area_um2,30716.2
gibbon_ske,excepted_endpoints,1744
gibbon_ske,exceptions,15
gibbon_ske,frame_pair_excess_cycles,0
gibbon_ske,hold_slack_ns,0.012682
gibbon_ske,max_delays_ns,26.6778
gibbon_ske,period_ns,0.8889
gibbon_ske,power_mw,57.694
gibbon_ske,setup_slack_ns,0.116218
gibbon_ske,synth_cells,44585
gibbon_ske,timed_endpoints,42615
gibbon_ske,wire_length_um,406742
gibbon_ske_1250,bench_band_error,4
gibbon_ske_1250,bench_frame_pair_cycles,5632
gibbon_ske_1250,bench_lanes,2
gibbon_ske_1250,bench_passthrough_cycles,3
gibbon_ske_1250,cell_area_um2,8292.16
gibbon_ske_1250,core_area_um2,28415.1
gibbon_ske_1250,die_area_um2,30716.2
gibbon_ske_1250,excepted_endpoints,1744
gibbon_ske_1250,exceptions,15
gibbon_ske_1250,frame_pair_excess_cycles,0
gibbon_ske_1250,hold_slack_ns,0.012682
gibbon_ske_1250,max_delays_ns,26.5
gibbon_ske_1250,period_ns,0.8
gibbon_ske_1250,power_mw,59.6171
gibbon_ske_1250,setup_slack_ns,0.027318
gibbon_ske_1250,synth_cells,44585
gibbon_ske_1250,timed_endpoints,42615
gibbon_ske_1250,wire_length_um,406742
gibbon_ske_lanes4,bench_band_error,4
gibbon_ske_lanes4,bench_frame_pair_cycles,5120
gibbon_ske_lanes4,bench_lanes,4
gibbon_ske_lanes4,bench_passthrough_cycles,3
gibbon_ske_lanes4,cell_area_um2,10426.6
gibbon_ske_lanes4,core_area_um2,33872.3
gibbon_ske_lanes4,die_area_um2,36380.5
gibbon_ske_lanes4,excepted_endpoints,1888
gibbon_ske_lanes4,exceptions,15
gibbon_ske_lanes4,frame_pair_excess_cycles,0
gibbon_ske_lanes4,hold_slack_ns,0.012551
gibbon_ske_lanes4,max_delays_ns,26.6778
gibbon_ske_lanes4,period_ns,0.8889
gibbon_ske_lanes4,power_mw,59.1424
gibbon_ske_lanes4,setup_slack_ns,0.113914
gibbon_ske_lanes4,synth_cells,55496
gibbon_ske_lanes4,timed_endpoints,52215
gibbon_ske_lanes4,wire_length_um,491311
gibbon_ske_lanes4_1250,bench_band_error,4
gibbon_ske_lanes4_1250,bench_frame_pair_cycles,5120
gibbon_ske_lanes4_1250,bench_lanes,4
gibbon_ske_lanes4_1250,bench_passthrough_cycles,3
gibbon_ske_lanes4_1250,cell_area_um2,10426.6
gibbon_ske_lanes4_1250,core_area_um2,33872.3
gibbon_ske_lanes4_1250,die_area_um2,36380.5
gibbon_ske_lanes4_1250,excepted_endpoints,1888
gibbon_ske_lanes4_1250,exceptions,15
gibbon_ske_lanes4_1250,frame_pair_excess_cycles,0
gibbon_ske_lanes4_1250,hold_slack_ns,0.012551
gibbon_ske_lanes4_1250,max_delays_ns,26.5
gibbon_ske_lanes4_1250,period_ns,0.8
gibbon_ske_lanes4_1250,power_mw,61.2259
gibbon_ske_lanes4_1250,setup_slack_ns,0.025014
gibbon_ske_lanes4_1250,synth_cells,55496
gibbon_ske_lanes4_1250,timed_endpoints,52215
gibbon_ske_lanes4_1250,wire_length_um,491311
gibbon_ske_metal_eco,bench_band_error,4
gibbon_ske_metal_eco,bench_frame_pair_cycles,5632
gibbon_ske_metal_eco,bench_lanes,2
gibbon_ske_metal_eco,bench_passthrough_cycles,3
gibbon_ske_metal_eco,cell_area_um2,8247.59
gibbon_ske_metal_eco,core_area_um2,28415.1
gibbon_ske_metal_eco,die_area_um2,30716.2
gibbon_ske_metal_eco,excepted_endpoints,1742
gibbon_ske_metal_eco,exceptions,15
gibbon_ske_metal_eco,frame_pair_excess_cycles,0
gibbon_ske_metal_eco,hold_slack_ns,0.009015
gibbon_ske_metal_eco,max_delays_ns,26.6778
gibbon_ske_metal_eco,period_ns,0.8889
gibbon_ske_metal_eco,power_mw,57.6633
gibbon_ske_metal_eco,setup_slack_ns,0.045768
gibbon_ske_metal_eco,synth_cells,46276
gibbon_ske_metal_eco,timed_endpoints,42615
gibbon_ske_metal_eco,wire_length_um,402826
