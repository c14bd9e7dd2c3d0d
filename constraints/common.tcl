# CLOCKS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro has only a typical view, so its delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVER AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
set outside [at_mean_arrival clk]
set copy_inputs [get_ports -filter "direction == input" {ret0_* ret1_* st_*}]
set copy_outputs [get_ports -filter "direction == output" {ret0_* ret1_* st_* cpl0_* cpl1_*}]
set read_inputs [get_ports -filter "direction == input" rd_*]
set read_outputs [get_ports -filter "direction == output" rd_*]
set_input_delay {*}$outside -max 400 $copy_inputs
set_input_delay {*}$outside -min 0 $copy_inputs
set_input_delay {*}$outside -max 350 $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs
set_output_delay {*}$outside -max 400 [concat $copy_outputs $read_outputs]
set_output_delay {*}$outside -min 0 [concat $copy_outputs $read_outputs]

# RING PORTS
# Half the ring period each way. ring_in_ready leaves and ring_out_ready arrives, like the packets.
set ring_outside [at_mean_arrival ring_clk]
set ring_budget [expr {0.5 * [get_property [get_clocks ring_clk] period]}]
set ring_inputs [get_ports {ring_in_valid ring_in_packet* ring_in_node* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_packet*}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESETS
# Both resets are asynchronous at the pins and reach only the clear pins of their own synchroniser,
# whose release is synchronous, so the path is only bounded in length and has no hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
