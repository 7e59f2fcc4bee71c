name,figure,value
fbc_slice,bench_compression_ratio,2.301
fbc_slice,bench_flood_tile_bytes_per_cycle,64
fbc_slice,bench_lookup_cycles,5
fbc_slice,bench_raw_compression_ratio,0.985
fbc_slice,bench_raw_tile_bytes_per_cycle,50.83
fbc_slice,bench_stall_tile_bytes_per_cycle,64
fbc_slice,bench_tile_bytes_per_cycle,64
fbc_slice,cell_area_um2,6931.65
fbc_slice,core_area_um2,17570.6
fbc_slice,die_area_um2,18152.9
fbc_slice,excepted_endpoints,0
fbc_slice,exceptions,4
fbc_slice,hold_slack_ns,-0.000193
fbc_slice,period_ns,0.943
fbc_slice,power_mw,22.5983
fbc_slice,setup_slack_ns,0.001277
fbc_slice,synth_cells,40574
fbc_slice,timed_endpoints,39610
fbc_slice,wire_length_um,375495
