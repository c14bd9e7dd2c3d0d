read_db $::env(FINISH_INPUT)
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
set report_dir $::env(BUILD_DIR)/reports

# FILL
# Rows hold cells of all three thresholds, and the placer fills next to each with its own kind.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FINAL DATABASE
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# TIMING
# The one set of extraction rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}
# The constraints come after the parasitics, as in sign-off, since the port budgets count from the
# register nearest the mean clock arrival when they are read.
read_sdc $::env(SDC_FUNC)
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_skew -hold
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 -group_path_count 5 > $report_dir/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 -group_path_count 5 > $report_dir/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_design_area
