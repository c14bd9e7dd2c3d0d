name,figure,value
smem,bench_copy_latency_cycles,5
smem,bench_copy_write_bytes_per_cycle,128
smem,bench_read_bytes_per_cycle,128
smem,bench_read_latency_max_cycles,3
smem,bench_store_pitch33_cycles,7
smem,bench_store_warp_cycles,4
smem,cell_area_um2,11283.7
smem,core_area_um2,26321.7
smem,die_area_um2,27103.9
smem,excepted_endpoints,138
smem,exceptions,6
smem,hold_slack_ns,0.003243
smem,max_delays_ns,1
smem,period_ns,1
smem,power_mw,162.865
smem,setup_slack_ns,0.007069
smem,synth_cells,57710
smem,timed_endpoints,62906
smem,wire_length_um,872031
