# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Scan shifting is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# CLOCK DOMAIN CROSSINGS
# Weights and counter snapshots cross by request and acknowledge. The data are held stable until the
# synchronised request has been seen, so their delay is bounded to one core period. Hold stays timed,
# because in shift both clocks run from one source and the same paths must meet it there.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
