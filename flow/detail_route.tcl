read_db $::env(BUILD_DIR)/route_global.odb
source [file join [file dirname [info script]] load.tcl]
set report_dir $::env(BUILD_DIR)/reports
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/route_antennas.txt

write_db $::env(BUILD_DIR)/route.odb
