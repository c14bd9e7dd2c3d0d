kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORTS
[[timing.port]]
name = "ret*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cpl*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_copy_write_bytes_per_cycle"
min = 128

[[goal]]
figure = "bench_read_bytes_per_cycle"
min = 128

[[goal]]
figure = "bench_read_latency_max_cycles"
max = 5

[[goal]]
figure = "bench_copy_latency_cycles"
max = 6

[[goal]]
figure = "bench_store_warp_cycles"
max = 4

# OUTLINE AT RTL FREEZE
# 47% of the area left by the macros and their halos, 5:2: die 260.064 x 104.220 um.
[[goal]]
figure = "die_area_um2"
max = 27104
