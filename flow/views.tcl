read_db $::env(BUILD_DIR)/final.odb
set corner $::env(VIEW_CORNER)
set view_dir $::env(BUILD_DIR)/views
set design [[ord::get_db_block] getName]

# LIBERTY OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, the fast view took the
# slow corner's clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
source $::env(LAYER_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CONSTRAINTS
# The boundary is left undriven. A driving cell on the clock port would be counted into every arc
# of the timing model.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FUNC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/${design}_$corner.spef

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
write_verilog $view_dir/$design.v
write_sdc -no_timestamp $view_dir/$design.sdc
