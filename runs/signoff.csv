name,figure,value
fbc_slice,bench_body11_tile_bytes_per_cycle,64
fbc_slice,bench_body13_tile_bytes_per_cycle,64
fbc_slice,bench_body14_tile_bytes_per_cycle,63.97
fbc_slice,bench_body15_tile_bytes_per_cycle,64
fbc_slice,bench_compression_ratio,2.301
fbc_slice,bench_flood_tile_bytes_per_cycle,64
fbc_slice,bench_lookup_cycles,5
fbc_slice,bench_raw_tile_bytes_per_cycle,63.02
fbc_slice,bench_raw_w_bytes_per_cycle,64
fbc_slice,bench_stall_tile_bytes_per_cycle,64
fbc_slice,bench_tile_bytes_per_cycle,64
fbc_slice,bench_w_beats_after_stall,64
fbc_slice,cell_area_um2,7206.62
fbc_slice,core_area_um2,17570.6
fbc_slice,die_area_um2,18152.9
fbc_slice,excepted_endpoints,0
fbc_slice,exceptions,4
fbc_slice,hold_slack_ns,0.005391
fbc_slice,period_ns,0.943
fbc_slice,power_mw,22.91
fbc_slice,setup_slack_ns,0.002491
fbc_slice,synth_cells,41222
fbc_slice,timed_endpoints,40171
fbc_slice,wire_length_um,399834
fbc_top,bench_compression_ratio,2.301
fbc_top,bench_flood_tile_bytes_per_cycle,64
fbc_top,bench_lookup_cycles,5
fbc_top,bench_raw_compression_ratio,0.985
fbc_top,bench_raw_tile_bytes_per_cycle,50.83
fbc_top,bench_stall_tile_bytes_per_cycle,64
fbc_top,bench_tile_bytes_per_cycle,64
fbc_top,cell_area_um2,8947.48
fbc_top,core_area_um2,201274
fbc_top,die_area_um2,203237
fbc_top,excepted_endpoints,12
fbc_top,exceptions,8
fbc_top,hold_slack_ns,-0.027074
fbc_top,max_delays_ns,0.943
fbc_top,period_ns,0.943
fbc_top,power_mw,205.585
fbc_top,setup_slack_ns,-0.08107
fbc_top,synth_cells,35822
fbc_top,timed_endpoints,59918
fbc_top,wire_length_um,1.47954e+06
