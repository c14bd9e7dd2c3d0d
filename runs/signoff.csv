name,figure,value
smem,bench_copy_latency_cycles,5
smem,bench_copy_write_bytes_per_cycle,128
smem,bench_read_bytes_per_cycle,128
smem,bench_read_latency_max_cycles,3
smem,bench_store_pitch33_cycles,7
smem,bench_store_warp_cycles,4
smem,cell_area_um2,11185.4
smem,core_area_um2,26321.7
smem,die_area_um2,27103.9
smem,excepted_endpoints,137
smem,exceptions,6
smem,hold_slack_ns,0.002995
smem,max_delays_ns,1
smem,period_ns,1
smem,power_mw,162.715
smem,setup_slack_ns,0.005508
smem,synth_cells,57742
smem,timed_endpoints,62938
smem,wire_length_um,867097
