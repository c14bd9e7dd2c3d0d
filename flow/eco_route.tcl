read_db $::env(ECO_INPUT)
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
# Parasitics ahead of the constraints, as in flow/eco.tcl and sign-off.
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
read_sdc $::env(SDC_FUNC)
set report_dir $::env(BUILD_DIR)/reports
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
# The enable stays free as in flow/eco.tcl, so that the hold buffers also serve the shift paths.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# The incremental global route starts ahead of every edit, so that it follows each changed net.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer reserve} $::env(LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $reserve
}
global_route -start_incremental

# DRIVER UPSIZING ON THE ROUTED LAYOUT
# Pins still over the slew limit after the threshold swaps of flow/eco.tcl get their net's driver at
# the next larger drive of the same function and threshold. The net keeps its extracted parasitics
# while the driver grows, so each round is timed on the routed wires. Only the resized cells move, and
# only their nets are routed again. In run pass-5, six pins on two nets stayed over the limit, both
# driven by SLVT cells at their smallest size (AO22x1 over 60 um, BUFx2 over 103 um).

# The drive of an ASAP7 cell name: x2 is 2, xp5 is 0.5, and the fast variant x4f ranks above x4.
proc drive_of {name} {
  if {![regexp {^(.+?)x(p?)(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> base frac digits fast vt]} { return "" }
  set drive [expr {$frac eq "p" ? double("0.$digits") : double($digits)}]
  if {$fast eq "f"} { set drive [expr {$drive + 0.1}] }
  return [list $base $vt $drive]
}
proc dont_use {name} {
  foreach pattern $::env(PLACE_DONT_USE) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
proc mterm_names {master} {
  set names {}
  foreach mterm [$master getMTerms] { lappend names [$mterm getName] }
  return [lsort $names]
}
# The next larger drive of a master with the same function prefix, threshold and pins, or "".
proc larger_twin {master} {
  set name [$master getName]
  set own [drive_of $name]
  if {$own eq ""} { return "" }
  lassign $own base vt drive
  set best ""
  set best_drive 1e9
  foreach lib [$::db getLibs] {
    foreach candidate [$lib getMasters] {
      set other [drive_of [$candidate getName]]
      if {$other eq ""} continue
      lassign $other other_base other_vt other_drive
      if {$other_base ne $base || $other_vt ne $vt} continue
      if {$other_drive <= $drive || $other_drive >= $best_drive} continue
      if {[dont_use [$candidate getName]]} continue
      if {[mterm_names $candidate] ne [mterm_names $master]} continue
      set best $candidate
      set best_drive $other_drive
    }
  }
  return $best
}
# Pins over the slew limit, as instance and pin names with the database's escapes. A line that looks
# like a violation but does not parse stops the stage.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {![regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> inst pin]} {
      error "ECO route: unparsed slew line: $line"
    }
    lappend pins [list [string map {[ \\[ ] \\]} $inst] $pin]
  }
  close $handle
  return $pins
}

report_worst_slack -max
report_worst_slack -min
set resized [dict create]
for {set round 0} {$round < $::env(ECO_SWAP_ROUNDS)} {incr round} {
  set pins [slew_violators $report_dir/eco_route_slew_round.txt]
  if {![llength $pins]} break
  set changed 0
  # A net with several pins over the limit takes one step a round.
  set nets [dict create]
  foreach pin $pins {
    lassign $pin name term
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO route: slew report names $name, which the database lacks" }
    set net [[$inst findITerm $term] getNet]
    dict set nets [$net getName] $net
  }
  dict for {net_name net} $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[$driver isFixed]} continue
      set twin [larger_twin [$driver getMaster]]
      if {$twin eq ""} continue
      puts "ECO route: [$driver getName] [[$driver getMaster] getName] -> [$twin getName] (net [$net getName])"
      if {![dict exists $resized [$driver getName]]} {
        dict set resized [$driver getName] [[$driver getMaster] getName]
      }
      $driver swapMaster $twin
      incr changed
    }
  }
  puts "ECO route round $round: [llength $pins] pins over the limit, $changed drivers to a larger drive"
  if {!$changed} break
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators > $report_dir/eco_route_slew_resized.txt

# HOLD BUFFERS
# An endpoint still under ECO_HOLD_MARGIN_PS of hold slack after the threshold swaps, with no cell on
# its path that could take a slower threshold, gets a delay cell (ECO_HOLD_CELL) in front of its pin,
# placed at its instance. It must keep ECO_HOLD_SETUP_RESERVE_PS of setup slack at the pin. In run
# pass-6 the one such endpoint was a scan input's path into a slice register (-1.3 ps at FF), whose
# three buffers were RVT already.
set added [dict create]
set dirty_nets [dict create]
set hold_cell [lindex [get_lib_cells $::env(ECO_HOLD_CELL)] 0]
if {$hold_cell eq ""} { error "ECO route: no cell $::env(ECO_HOLD_CELL)" }
set units [$block getDbUnitsPerMicron]
set ends [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN_PS) -group_path_count 1000 \
  -endpoint_path_count 1]
set pins {}
foreach path_end $ends {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin is_port]} {
    puts "ECO route: hold endpoint [get_full_name $pin] is a port; no delay cell"
    continue
  }
  lappend pins $pin [get_property $path_end slack]
}
foreach {pin slack} $pins {
  set setup [get_property $pin slack_max]
  set name [get_full_name $pin]
  if {$setup ne "" && $setup < $::env(ECO_HOLD_SETUP_RESERVE_PS)} {
    puts "ECO route: hold endpoint $name ($slack ps) keeps only $setup ps of setup; no delay cell"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  set location [$inst getLocation]
  set index [dict size $added]
  insert_buffer -buffer_cell $hold_cell -net $net -load_pins $pin \
    -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  # The delay cell is the new driver of the endpoint's net, whatever name the command gave it.
  set iterm [sta::sta_to_db_pin $pin]
  set buffer NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set buffer [$other getInst] }
  }
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $::env(ECO_HOLD_CELL)} {
    error "ECO route: no delay cell drives $name after the insertion"
  }
  dict set added [$buffer getName] $name
  dict set dirty_nets [$db_net getName] $db_net
  puts "ECO route: [$buffer getName] ($::env(ECO_HOLD_CELL)) in front of $name, hold $slack ps, setup $setup ps"
}
report_worst_slack -max
report_worst_slack -min

if {[dict size $resized] || [dict size $added]} {
  # Only the resized and added cells are legalised: every other placed cell is locked for the placer
  # and released after it.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $resized [$inst getName]] || [dict exists $added [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  # The wires of every net on a resized cell go, and the incremental global route gives them guides.
  # So do the wires of the nets on the pins in ECO_ROUTE_PINS: pins on which an earlier attempt's
  # detailed route stopped without an access point (DRT-1231), on nets that were not touched (record
  # eco-trial); flow/eco_route.sh then runs the stage again in a new session.
  set dirty $dirty_nets
  dict for {name old} [dict merge $resized $added] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set dirty [$net getName] $net
    }
  }
  set handle [open $::env(ECO_ROUTE_PINS)]
  foreach pin [split [string trim [read $handle]] \n] {
    if {$pin eq ""} continue
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} { error "ECO route: unparsed pin $pin" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO route: no instance $inst_name" }
    set net [[$inst findITerm $term] getNet]
    puts "ECO route: net [$net getName] of $pin loses its wires too"
    dict set dirty [$net getName] $net
  }
  close $handle
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  global_connect
  puts "ECO route: [dict size $resized] cells resized, [dict size $added] delay cells added,\
    [dict size $dirty] nets routed again"
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
  check_antennas -report_file $report_dir/eco_route_antennas.txt
} else {
  global_route -end_incremental
  puts "ECO route: no pin over the slew limit and no hold endpoint to buffer; nothing routed"
}
write_db $::env(ECO_OUTPUT)
