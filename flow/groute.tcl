read_db $::env(BUILD_DIR)/placed.odb
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC_FUNC)
set_wire_rc -clock -layer M5
set report_dir $::env(BUILD_DIR)/reports

# GLOBAL ROUTE
# A trial on the signal layers alone, before the clock tree, to see whether the crossbar fits.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer reserve} $::env(LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $reserve
}
global_route -allow_congestion -verbose -congestion_report_file $report_dir/groute_congestion.rpt

# TIMING
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -digits 1 -fields {slew cap fanout} -group_path_count 5 \
  > $report_dir/groute_setup.txt

write_db $::env(BUILD_DIR)/groute.odb

# PICTURES
# Drawn only when the session has a display, offscreen in batch runs.
if {[gui::enabled]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [list 0 0 [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]]
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -area $area -width 1600 $report_dir/groute_layout.png
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -area $area -width 1600 $report_dir/groute_congestion.png
}
