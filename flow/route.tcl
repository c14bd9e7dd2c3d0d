read_db $::env(BUILD_DIR)/cts.odb
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_wire_rc -clock -layer M5
set report_dir $::env(BUILD_DIR)/reports
set_thread_count $::env(ROUTE_THREADS)

# GLOBAL ROUTE
# Overflow stops the stage here, ahead of detailed routing.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer reserve} $::env(LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $reserve
}
global_route -verbose -congestion_report_file $report_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The tree stage repaired on placement parasitics, which in run pass-1 read setup 98 ps better than
# extraction. The enable is left free as in that stage, so that hold repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(PLACE_DONT_USE)

# Extraction read slews up to 1.5 times those of global routing on the same nets (333 pins over the
# limit after routing against 2 at global route, run pass-3), and setup 52 ps worse, so this repair
# leaves margins for both. The delay cells serve hold repair alone: as wire repeaters they took 209 ps
# a stage (the ECO of run pass-3).
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -setup -hold -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT) -max_buffer_percent $::env(HOLD_BUFFER_PCT) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Timing repair and the incremental routes after it left three nets over the slew limit (391 ps against
# 320 on a 130 um net, run pass-5), and with extraction 26 pins. Design repair runs once more on the
# final global route, with the same margins and without the delay cells.
estimate_parasitics -global_routing
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -digits 1 -fields {slew cap fanout} -group_path_count 5 \
    > $report_dir/route_global_setup_$corner.txt
  report_checks -path_delay min -corner $corner -digits 1 -fields {slew cap fanout} -group_path_count 5 \
    > $report_dir/route_global_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_global_electrical.txt

# ANTENNAS
# The kit's technology LEF has no antenna rules and its library no diode, so this is a check alone.
check_antennas -report_file $report_dir/route_antennas.txt

write_db $::env(BUILD_DIR)/route_global.odb
