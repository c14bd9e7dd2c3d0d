read_db $::env(ECO_INPUT)
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1

# PARASITICS
# The routed layout's extraction (flow/extract.tcl, a session of its own) is read at both corners. In
# run pass-1 this extraction gave the same worst setup slack as sign-off's. It is read ahead of the
# constraints, as sign-off reads it, because the port budgets count from the register nearest the
# mean clock arrival when the constraints are read. Read before the parasitics, that choice follows
# arrivals without wires: in run pass-5 the ECO and the finish stage chose registers 11.5 ps apart on
# one clock tree, and read one output port at +9.6 and -2.0 ps.
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
read_sdc $::env(SDC_FUNC)
set report_dir $::env(BUILD_DIR)/reports
# Reports of the first swap pass carry the prefix eco, those of the pass after the ECO route eco2.
set prefix $::env(ECO_REPORT)
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

# The enable stays free as in placement, so that hold repair also sees the shift paths. Its setup is
# left out here. Sign-off does not time it either, since case analysis holds scan_en in both modes;
# the integration note gives the parent the time that it needs before a clock edge.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${prefix}_electrical_before.txt

# THRESHOLD SWAPS
# This pass changes only the threshold of cells on failing or nearly failing paths. It runs once on
# the routed layout, and once more after flow/eco_route.tcl has resized the drivers of nets still over
# the slew limit and routed them again. The kit's LVT, RVT
# and SLVT cells of one function and size share their outline and pins, so every wire stays valid and
# nothing is routed again. Routing again after buffers and resizing moved setup from -52.6 to
# -177.2 ps, since the repair had timed its new nets without wires and used delay cells as repeaters
# (record eco-trial).
# Setup takes the next faster threshold on the cells of each path with less slack than
# ECO_SETUP_MARGIN_PS, hold the next slower one, on paths under ECO_HOLD_MARGIN_PS, on cells whose
# setup slack can spare it. Both are capped in rounds.
proc threshold_twin {inst order} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base vt]} { return "" }
  set next [dict get $order $vt]
  if {$next eq $vt} { return "" }
  return [[ord::get_db] findMaster $base$next]
}
# Each cell of a path, once, as a list of OpenSTA's cell and the database's instance.
proc path_cells {path_end} {
  set cells {}
  set seen {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[lsearch -exact $seen $inst] >= 0} continue
    lappend seen $inst
    lappend cells [list $cell $inst]
  }
  return $cells
}
proc path_instances {path_end} {
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[lsearch -exact $insts $inst] < 0} { lappend insts $inst }
  }
  return $insts
}
# The worst slack of kind (max or min) at an instance's outputs, from OpenSTA's instance.
proc pin_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set swaps {setup 0 hold 0 slew 0}
set swapped_masters [dict create]
for {set round 0} {$round < $::env(ECO_SWAP_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN_PS) -group_path_count 1000 \
    -endpoint_path_count 1]
  if {![llength $ends]} break
  # Every path is expanded before the first swap, since a path found before a swap can't be expanded
  # after it (an assertion in OpenSTA's Path::prevArc stopped the stage in run pass-5).
  set insts {}
  foreach path_end $ends { lappend insts {*}[path_instances $path_end] }
  set changed 0
  foreach inst [lsort -unique $insts] {
    if {[$inst isFixed] || [dict exists $swapped_masters [$inst getName]]} continue
    set twin [threshold_twin $inst [dict create R L L SL SL SL]]
    if {$twin eq "" || $twin eq "NULL"} continue
    dict set swapped_masters [$inst getName] [[$inst getMaster] getName]
    $inst swapMaster $twin
    incr changed
  }
  dict incr swaps setup $changed
  puts "ECO setup round $round: [llength $ends] endpoints under $::env(ECO_SETUP_MARGIN_PS) ps, $changed cells to a faster threshold"
  if {!$changed} break
}
for {set round 0} {$round < $::env(ECO_SWAP_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN_PS) -group_path_count 1000 \
    -endpoint_path_count 1]
  if {![llength $ends]} break
  set pairs {}
  foreach path_end $ends { lappend pairs {*}[path_cells $path_end] }
  set changed 0
  set done {}
  foreach pair $pairs {
    lassign $pair cell inst
    if {[dict exists $done $inst]} continue
    dict set done $inst 1
    if {[$inst isFixed] || [[$inst getMaster] isSequential]} continue
    if {[pin_slack $cell max] < $::env(ECO_HOLD_SETUP_RESERVE_PS)} continue
    set twin [threshold_twin $inst [dict create SL L L R R R]]
    if {$twin eq "" || $twin eq "NULL"} continue
    $inst swapMaster $twin
    incr changed
  }
  dict incr swaps hold $changed
  puts "ECO hold round $round: [llength $ends] endpoints under $::env(ECO_HOLD_MARGIN_PS) ps, $changed cells to a slower threshold"
  if {!$changed} break
}
# A pin over the slew limit gets its net's driver at the next faster threshold, whose stronger drive
# comes in the same outline. The pins are read from OpenSTA's report, whose names lack the database's
# escapes, and a line that names no instance stops the stage.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> inst pin]} continue
    lappend pins [list [string map {[ \\[ ] \\]} $inst] $pin]
  }
  close $handle
  return $pins
}
for {set round 0} {$round < $::env(ECO_SWAP_ROUNDS)} {incr round} {
  set pins [slew_violators $report_dir/${prefix}_slew_round.txt]
  if {![llength $pins]} break
  set changed 0
  foreach pin $pins {
    lassign $pin name term
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO: slew report names $name, which the database lacks" }
    set net [[$inst findITerm $term] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set twin [threshold_twin $driver [dict create R L L SL SL SL]]
      if {$twin eq "" || $twin eq "NULL"} continue
      $driver swapMaster $twin
      incr changed
    }
  }
  dict incr swaps slew $changed
  puts "ECO slew round $round: [llength $pins] pins over the limit, $changed drivers to a faster threshold"
  if {!$changed} break
}
puts "ECO: [dict get $swaps setup] threshold swaps for setup, [dict get $swaps hold] for hold,\
  [dict get $swaps slew] for slew; no cell moved or added"

# REPORTS
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${prefix}_electrical.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -digits 1 -fields {slew cap fanout} -group_path_count 5 \
    > $report_dir/${prefix}_setup_$corner.txt
  report_checks -path_delay min -corner $corner -digits 1 -fields {slew cap fanout} -group_path_count 5 \
    > $report_dir/${prefix}_hold_$corner.txt
}

write_db $::env(ECO_OUTPUT)
