read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set design [$block getName]
set view_dir $::env(VIEW_DIR)

# NETLISTS
# The plain netlist holds the logic alone. The one with supply pins keeps fill and taps for LVS.
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_pwr.v

# ABSTRACT
# The writer's own obstructions cover the implant layers and M9 as well, over the supply pins, and
# stop 0.13 um short of the west and east edges. They are replaced by the whole outline on every
# layer below M9, since the block's M8 straps leave the parent nothing usable there. M9 holds only
# the supply pins, which the writer gives as they are drawn.
set raw_lef $view_dir/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstructed {M1 M2 M3 M4 M5 M6 M7 M8}

set input [open $raw_lef]
set output [open $view_dir/$design.lef w]
set in_obstruction 0
set supply_pins {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*PIN (VDD|VSS)$} $line -> net]} { set pin $net }
  if {[info exists pin] && [regexp {^\s*LAYER (\w+) ;} $line -> layer]} {
    dict lappend supply_pins $pin $layer
  }
  if {[regexp {^\s*END (VDD|VSS)$} $line]} { unset pin }
  if {[regexp {^\s*OBS$} $line]} {
    set in_obstruction 1
    puts $output "  OBS"
    foreach layer $obstructed {
      puts $output "    LAYER $layer ;"
      puts $output "      RECT  $outline ;"
    }
    continue
  }
  if {$in_obstruction} {
    if {[regexp {^\s*END$} $line]} {
      set in_obstruction 0
      puts $output $line
    }
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $raw_lef

foreach net {VDD VSS} {
  if {![dict exists $supply_pins $net] || [lsort -unique [dict get $supply_pins $net]] ne "M9"} {
    error "the abstract gives $net on [expr {[dict exists $supply_pins $net] ? [dict get $supply_pins $net] : {no layer}}], not on M9 alone"
  }
}
