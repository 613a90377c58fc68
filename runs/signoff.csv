name,figure,value
gibbon_ske,bench_frame_pair_cycles,5632
gibbon_ske,bench_lanes,2
gibbon_ske,bench_passthrough_cycles,3
gibbon_ske,cell_area_um2,8358.25
gibbon_ske,core_area_um2,28415.1
gibbon_ske,die_area_um2,30716.2
gibbon_ske,excepted_endpoints,1724
gibbon_ske,exceptions,15
gibbon_ske,frame_pair_excess_cycles,0
gibbon_ske,hold_slack_ns,0.018676
gibbon_ske,max_delays_ns,26.6778
gibbon_ske,period_ns,0.8889
gibbon_ske,power_mw,57.0115
gibbon_ske,setup_slack_ns,0.041817
gibbon_ske,synth_cells,44226
gibbon_ske,timed_endpoints,41481
gibbon_ske,wire_length_um,413888
gibbon_ske_eco1,bench_band_error,4
gibbon_ske_eco1,bench_frame_pair_cycles,5632
gibbon_ske_eco1,bench_lanes,2
gibbon_ske_eco1,bench_passthrough_cycles,3
gibbon_ske_eco1,cell_area_um2,8590.54
gibbon_ske_eco1,core_area_um2,28415.1
gibbon_ske_eco1,die_area_um2,30716.2
gibbon_ske_eco1,excepted_endpoints,1744
gibbon_ske_eco1,exceptions,15
gibbon_ske_eco1,frame_pair_excess_cycles,0
gibbon_ske_eco1,hold_slack_ns,0.008796
gibbon_ske_eco1,max_delays_ns,26.6778
gibbon_ske_eco1,period_ns,0.8889
gibbon_ske_eco1,power_mw,57.1142
gibbon_ske_eco1,setup_slack_ns,0.027687
gibbon_ske_eco1,synth_cells,45324
gibbon_ske_eco1,timed_endpoints,42592
gibbon_ske_eco1,wire_length_um,434706
gibbon_ske_eco2,bench_band_error,4
gibbon_ske_eco2,bench_frame_pair_cycles,5632
gibbon_ske_eco2,bench_lanes,2
gibbon_ske_eco2,bench_passthrough_cycles,3
gibbon_ske_eco2,cell_area_um2,8514.38
gibbon_ske_eco2,core_area_um2,28415.1
gibbon_ske_eco2,die_area_um2,30716.2
gibbon_ske_eco2,excepted_endpoints,1744
gibbon_ske_eco2,exceptions,15
gibbon_ske_eco2,frame_pair_excess_cycles,0
gibbon_ske_eco2,hold_slack_ns,0.009025
gibbon_ske_eco2,max_delays_ns,26.6778
gibbon_ske_eco2,period_ns,0.8889
gibbon_ske_eco2,power_mw,57.0971
gibbon_ske_eco2,setup_slack_ns,0.028788
gibbon_ske_eco2,synth_cells,45324
gibbon_ske_eco2,timed_endpoints,42592
gibbon_ske_eco2,wire_length_um,434545
