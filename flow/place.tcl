read_db $::env(BUILD_DIR)/pins.odb
source [file join [file dirname [info script]] load.tcl]

# CONSTRAINTS
# A constraint that matches nothing, or an endpoint left unconstrained, stops the flow.
utl::redirectStringBegin
read_sdc $::env(SDC_FUNC)
check_setup -verbose
set messages [utl::redirectStringEnd]
if {[string trim $messages] ne ""} {
  puts $messages
  error "the constraints of $::env(SDC_FUNC) leave warnings"
}

set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
# The clock tree will be routed on M5, whose resistance is well below the platform's clock estimate.
set_wire_rc -clock -layer M5

# GLOBAL PLACEMENT
# The port band along the south edge, where 3,700 of the pins lie, later takes a buffer at every port,
# a delay cell at most inputs and most of the hold buffers, about 10,000 cells that legalisation puts
# next to their pins (run pass-2). Global placement therefore sees a partial blockage there, which
# leaves it at about a third full, and the blockage goes before legalisation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] \
  [expr {[$core yMin] + round($::env(PORT_BAND_UM) * $dbu)}]]
$band setMaxDensity $::env(PORT_BAND_DENSITY_PCT)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $band

# REPAIR
# Synthesis leaves one tie cell for each constant, which is split up here near its loads.
foreach tie [list $::env(TIE_HIGH) $::env(TIE_LOW)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}
estimate_parasitics -placement

# The scan enable is constant in functional mode, so repair would leave its 13,000 loads unbuffered.
# Its case analysis is lifted for one repair under a fanout limit on the port alone, which gives it
# a tree. Without the limit, repair buffers it as a chain.
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(MAX_FANOUT) [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]

buffer_ports -inputs -outputs
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# MACROS AND SUPPLIES
# Every macro lies in the core, clear of the others, and every supply pin has its net.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set area [$other getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# REPORTS
estimate_parasitics -placement
set report_dir $::env(BUILD_DIR)/reports
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $report_dir/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

write_db $::env(BUILD_DIR)/place.odb
