name,figure,value
hamlet_fbdec,bench_bits_per_pixel,8.86
hamlet_fbdec,bench_cycles,12317
hamlet_fbdec,bench_delta_mpixel_s,40.51
hamlet_fbdec,bench_frames_checked,4
hamlet_fbdec,bench_held_tiles,1
hamlet_fbdec,bench_lanes,3
hamlet_fbdec,bench_longest_tile_write_us,56.69
hamlet_fbdec,bench_mpixel_s,28.68
hamlet_fbdec,bench_mpixel_s_per_lane,9.561
hamlet_fbdec,bench_refresh_count,24
hamlet_fbdec,bench_refresh_longest_gap,1060
hamlet_fbdec,cell_area_um2,1.40231e+06
hamlet_fbdec,core_area_um2,4.41454e+06
hamlet_fbdec,decode_mpixel_s_per_lane,9.56
hamlet_fbdec,die_area_um2,7.9524e+06
hamlet_fbdec,excepted_endpoints,80916
hamlet_fbdec,exceptions,18
hamlet_fbdec,hold_slack_ns,0.055727
hamlet_fbdec,max_delays_ns,111.75
hamlet_fbdec,multicycles,0
hamlet_fbdec,period_ns,8.695
hamlet_fbdec,power_mw,105.039
hamlet_fbdec,setup_slack_ns,0.171714
hamlet_fbdec,synth_cells,64710
hamlet_fbdec,timed_endpoints,80719
hamlet_fbdec,wire_length_um,5.18235e+06
hamlet_fbdec_130,bench_bits_per_pixel,8.86
hamlet_fbdec_130,bench_cycles,12305
hamlet_fbdec_130,bench_delta_mpixel_s,38.96
hamlet_fbdec_130,bench_frames_checked,4
hamlet_fbdec_130,bench_held_tiles,1
hamlet_fbdec_130,bench_lanes,3
hamlet_fbdec_130,bench_longest_tile_write_us,56.37
hamlet_fbdec_130,bench_mpixel_s,32.46
hamlet_fbdec_130,bench_mpixel_s_per_lane,10.819
hamlet_fbdec_130,bench_refresh_count,22
hamlet_fbdec_130,bench_refresh_longest_gap,1059
hamlet_fbdec_130,cell_area_um2,1.41718e+06
hamlet_fbdec_130,core_area_um2,4.41454e+06
hamlet_fbdec_130,decode_mpixel_s_per_lane,10.82
hamlet_fbdec_130,die_area_um2,7.9524e+06
hamlet_fbdec_130,excepted_endpoints,81558
hamlet_fbdec_130,exceptions,18
hamlet_fbdec_130,hold_slack_ns,0.075833
hamlet_fbdec_130,max_delays_ns,110.747
hamlet_fbdec_130,multicycles,0
hamlet_fbdec_130,period_ns,7.692
hamlet_fbdec_130,power_mw,112.168
hamlet_fbdec_130,setup_slack_ns,0.135176
hamlet_fbdec_130,synth_cells,66066
hamlet_fbdec_130,timed_endpoints,81150
hamlet_fbdec_130,wire_length_um,5.06607e+06
hamlet_fbdec_eco,bench_bits_per_pixel,8.86
hamlet_fbdec_eco,bench_cycles,12317
hamlet_fbdec_eco,bench_delta_mpixel_s,40.52
hamlet_fbdec_eco,bench_frames_checked,4
hamlet_fbdec_eco,bench_held_tiles,1
hamlet_fbdec_eco,bench_lanes,3
hamlet_fbdec_eco,bench_longest_tile_write_us,61.25
hamlet_fbdec_eco,bench_mpixel_s,28.68
hamlet_fbdec_eco,bench_mpixel_s_per_lane,9.561
hamlet_fbdec_eco,bench_refresh_count,24
hamlet_fbdec_eco,bench_refresh_longest_gap,1060
hamlet_fbdec_eco,cell_area_um2,1.43038e+06
hamlet_fbdec_eco,core_area_um2,4.41454e+06
hamlet_fbdec_eco,decode_mpixel_s_per_lane,9.56
hamlet_fbdec_eco,die_area_um2,7.9524e+06
hamlet_fbdec_eco,excepted_endpoints,81558
hamlet_fbdec_eco,exceptions,18
hamlet_fbdec_eco,hold_slack_ns,0.062236
hamlet_fbdec_eco,max_delays_ns,111.75
hamlet_fbdec_eco,multicycles,0
hamlet_fbdec_eco,period_ns,8.695
hamlet_fbdec_eco,power_mw,105.824
hamlet_fbdec_eco,setup_slack_ns,0.157403
hamlet_fbdec_eco,synth_cells,66098
hamlet_fbdec_eco,timed_endpoints,81150
hamlet_fbdec_eco,wire_length_um,5.16146e+06
