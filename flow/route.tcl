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
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -digits 1 -fields {slew cap fanout} -group_path_count 5 \
    > $report_dir/route_global_setup_$corner.txt
  report_checks -path_delay min -corner $corner -digits 1 -fields {slew cap fanout} -group_path_count 5 \
    > $report_dir/route_global_hold_$corner.txt
}

# ANTENNAS
# The kit's technology LEF has no antenna rules and its library no diode, so this is a check alone.
check_antennas -report_file $report_dir/route_antennas.txt

write_db $::env(BUILD_DIR)/route_global.odb
