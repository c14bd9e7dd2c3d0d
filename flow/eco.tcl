read_db $::env(BUILD_DIR)/route.odb
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set report_dir $::env(BUILD_DIR)/reports
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

# The enable stays free as in placement, so that hold repair also sees the shift paths. Its setup is
# left out here, because it is held in the functional mode and shifts at 10 ns, where sign-off times it.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(PLACE_DONT_USE)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# PARASITICS
# The routed layout is extracted and read at both corners. In run pass-1 this extraction gave the
# same worst setup slack as sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/eco_before.spef
foreach corner {slow fast} { read_spef -corner $corner $::env(BUILD_DIR)/eco_before.spef }
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.txt

# Instances and connections before the edits, to find the nets that change.
proc layout_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set state net:[$net getName] [lsort $pins]
  }
  return $state
}
set before [layout_state $block]

# REPAIR
# Electrical repair runs again after timing repair, because hold buffers and delay cells at the port
# inputs left 71 pins over the slew limit at global route (run pass-2).
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(ECO_HOLD_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT) -max_buffer_percent $::env(HOLD_BUFFER_PCT) -verbose
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
report_worst_slack -max
report_worst_slack -min

# Cells that the repair left alone are locked while the new and resized ones are legalised.
set after [layout_state $block]
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set key inst:[$inst getName]
  if {![dict exists $before $key] || [dict get $before $key] ne [dict get $after $key]} {
    incr changed
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set after [layout_state $block]
set nets_changed 0
foreach net [$block getNets] {
  set key net:[$net getName]
  if {![dict exists $before $key] || [dict get $before $key] ne [dict get $after $key]} { incr nets_changed }
}
puts "ECO: $changed instances new, resized or moved, $nets_changed nets with new pins"

# ROUTING
# With nothing changed the routed layout stands. Otherwise the whole block is routed again: with only
# the changed nets' wires removed, the router stopped on a pin of an untouched net that it found no
# access point for (DRT-1231), and removing each such net in turn costs a start of the router each.
# The wires go first, since global routing routes only the nets that have none (record eco-trial).
# It takes the same layers and reserves as its stage, and hands any overflow that it leaves to the
# detailed router, whose markers sign-off judges.
if {$changed > 0 || $nets_changed > 0} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "wires removed from all $removed signal nets"
  foreach {layer reserve} $::env(LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $reserve
  }
  global_route -verbose -allow_congestion
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
} else {
  puts "ECO: the repair changed nothing, so the routed layout stands"
}
check_antennas -report_file $report_dir/eco_antennas.txt

global_connect
check_placement -verbose

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/eco_after.spef
foreach corner {slow fast} { read_spef -corner $corner $::env(BUILD_DIR)/eco_after.spef }
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -digits 1 -fields {slew cap fanout} -group_path_count 5 \
    > $report_dir/eco_setup_$corner.txt
  report_checks -path_delay min -corner $corner -digits 1 -fields {slew cap fanout} -group_path_count 5 \
    > $report_dir/eco_hold_$corner.txt
}

write_db $::env(BUILD_DIR)/eco.odb
