read_db $::env(BUILD_DIR)/placed.odb
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC_FUNC)

# The enable stays free as in placement, so that hold repair also sees the shift paths. Its setup is
# left out here. Sign-off does not time it either, since case analysis holds scan_en in both modes;
# the integration note gives the parent the time that it needs before a clock edge.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max 400 [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_dont_use $::env(PLACE_DONT_USE)
# The platform bars every *xp* cell, which takes the delay cells too. Hold repair then needs about
# twice as many buffers (run route-1: 18,953), so the delay cells are freed for it.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} [$master getName]]}]
}

# The instance that drives a net, or NULL for a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The register behind a pin, through buffers and inverters.
proc driving_register {iterm} {
  set driver [net_driver [$iterm getNet]]
  while {![is_sequential [$driver getMaster]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

# The ungated net that clocks a register, either its own or the one on its clock gate.
proc ungated_leaf {register} {
  set leaf [[$register findITerm CLK] getNet]
  set net $leaf
  set driver [net_driver $net]
  while {$driver ne "NULL"} {
    if {[string match ICG* [[$driver getMaster] getName]]} { return [[$driver findITerm CLK] getNet] }
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  return $leaf
}

# Moves the given clock pins from their net to a new buffer at their centre. The net takes the name,
# and the buffer the name with _buffer, because a netlist can't give both one name.
proc buffer_sinks {pins name {master ""}} {
  if {$master eq ""} { set master $::env(CTS_ROOT_BUFFER) }
  set block [ord::get_db_block]
  set source [[lindex $pins 0] getNet]
  set x 0
  set y 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return $net
}

# Splits pins at the median of their wider side until each group has at most size pins and spans at
# most span in either direction.
proc location_groups {pins size span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || ([llength $pins] <= $size && $width <= $span && $height <= $span)} {
    return [list $pins]
  }
  set keyed {}
  foreach pin $pins x $xs y $ys { lappend keyed [list [expr {$width >= $height ? $x : $y}] $pin] }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first {}
  set second {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] { lappend first [lindex $item 1] }
  foreach item [lrange $keyed $half end] { lappend second [lindex $item 1] }
  return [concat [location_groups $first $size $span] [location_groups $second $size $span]]
}

# MACRO CLOCK PINS
# The macros leave the clock net while the tree is built. Otherwise the builder gives them a macro tree
# of their own, clocked well before the registers.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  foreach pin {rclk wclk} { [$inst findITerm $pin] disconnect }
}

# CLOCK GATE THRESHOLD
# The gates take the LVT threshold of the registers. The grant loop ends at gate enables, and the RVT
# gate's setup (67 ps at the slow corner in run pass-1) sat on its worst path.
foreach gate [$block getInsts] {
  set name [[$gate getMaster] getName]
  if {![regsub {^(ICG.*_ASAP7_75t_)R$} $name {\1L} lvt]} continue
  $gate swapMaster [[ord::get_db] findMaster $lvt]
}

# CLOCK GATE CLONES
# A gate with many registers is cloned, one clone for each group of registers in a column of the block,
# so that no gated branch is much deeper than the rest. The return ports' input gates each clock a
# whole sector across the full width.
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal]} { lappend loads [list [lindex [[$pin getInst] getLocation] 0] $pin] }
  }
  set groups [expr {([llength $loads] + $::env(CTS_GATE_FANOUT) - 1) / $::env(CTS_GATE_FANOUT)}]
  if {$groups < 2} continue
  set loads [lsort -integer -index 0 $loads]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    if {$group == 0} {
      set clone $gate
      set net $output
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$group]
      foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block [$output getName]_clone_$group]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
    }
    set x 0
    set y 0
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    foreach load $members {
      set pin [lindex $load 1]
      lassign [[$pin getInst] getLocation] px py
      incr x $px
      incr y $py
      if {$group == 0} continue
      $pin disconnect
      $pin connect $net
    }
    # Every gate, the original too, sits at the centre of its own registers.
    $clone setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $clone setPlacementStatus PLACED
  }
  puts "[$gate getName]: [llength $loads] registers, $groups gates"
}

# UNGATED REGISTERS
# The gates and the registers without one share one tree from the clock pin, with the port registers
# in it. Registers without a gate are grouped by location, each group behind a buffer near it, so that
# their branches are as deep as the gated ones. On one buffer of their own, their leaves spanned the
# block and came up to 88 ps after their neighbours.
set span [expr {round($::env(CTS_REGISTER_SPAN_UM) * [$block getDbUnitsPerMicron])}]
foreach name {clk ring_clk} {
  set registers {}
  foreach pin [[$block findNet $name] getITerms] {
    if {[$pin isInputSignal] && [regexp {^(DFF|SDF|DLL|DHL|ASYNC)} [[[$pin getInst] getMaster] getName]]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} continue
  set index 0
  foreach group [location_groups $registers $::env(CTS_REGISTER_GROUP) $span] {
    buffer_sinks $group ${name}_registers_$index
    incr index
  }
  puts "$name: [llength $registers] ungated registers moved to $index buffers"
}
global_connect

# CLOCK TREE
# The builder takes its dummy loads from a library with no layout (CTS-0118), so it adds none. Root nets
# keep default spacing, because the double-spacing rule stopped timing repair on this kit.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# MACROS ON THE REGISTER TREE
# Each macro joins the net one level above the ungated leaf that clocks its slice's write register (or
# that register's gate), through a buffer of its own for its two clock pins, which load 25 fF each.
# The pins lie 32 um up the macro's edge with no row beside them, and the buffer's wire to them adds
# about 50 ps, which on the leaf itself clocked the macro after its write registers.
set index 0
foreach macro $macros {
  set leaf [ungated_leaf [driving_register [$macro findITerm {waddr_in[0]}]]]
  set driver [net_driver $leaf]
  if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} { set leaf [[$driver findITerm A] getNet] }
  set pins {}
  foreach pin {rclk wclk} {
    [$macro findITerm $pin] connect $leaf
    lappend pins [$macro findITerm $pin]
  }
  buffer_sinks $pins clk_macro_$index
  incr index
  puts "[$macro getName] clocked from [$leaf getName]"
}

# RING CLOCK INSERTION
# In shift both clocks run from one source, and the crossing registers are timed between them. The
# ring tree is short (about 110 ps against 230 ps at the fast corner in run pass-1), which missed hold
# by 157 ps there, so the ring clock gets delay at its root until its mean arrival meets the core's.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk slow]
set index 0
while {[set ring_arrival [mean_clock_arrival ring_clk slow]] < $core_arrival - $::env(RING_CLOCK_MATCH_PS)} {
  set root [[$block findBTerm ring_clk] getNet]
  set pins {}
  foreach pin [$root getITerms] { lappend pins $pin }
  buffer_sinks $pins ring_clk_delay_$index $::env(CTS_BUFFERS)
  estimate_parasitics -placement
  incr index
  if {$index >= 40} { error "ring clock insertion still short of [format %.0f $core_arrival] ps after 40 cells" }
}
puts [format "ring_clk: %d delay cells at the root, mean arrival %.0f ps against %.0f ps of clk (slow corner)" \
  $index $ring_arrival $core_arrival]

# GATES AT THE LEAVES
# A gate sits at the root of its gated branch, so it is clocked one to three buffers before the
# registers that launch into its enable, and the grant loop ends there (run pass-4: -6.0 ps at the
# slow corner, the gate clocked 162 ps before the launching register). A gate whose enable has less
# than CTS_LEAF_GATE_SLACK_PS of setup slack here moves to the leaves of its branch: each leaf buffer
# becomes a gate on the same enable, and the gate becomes a buffer. The registers keep their arrival,
# and each new gate is clocked at the level of the registers that it feeds.
proc branch_leaves {net} {
  set leaves {}
  set sinks 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set below [branch_leaves [[$inst findITerm Y] getNet]]
      if {$below eq "mixed"} { return mixed }
      lappend leaves {*}$below
    } else {
      incr sinks
    }
  }
  if {$sinks && [llength $leaves]} { return mixed }
  if {$sinks} { return [list [net_driver $net]] }
  return $leaves
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_GATE)]
set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set moved 0
set leaf_gates 0
set candidates {}
foreach inst [get_cells * -filter "ref_name=~ICG*"] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne "ENA"} continue
    set slack [get_property $pin slack_max]
    if {$slack < $::env(CTS_LEAF_GATE_SLACK_PS)} { lappend candidates [list [sta::sta_to_db_inst $inst] $slack] }
  }
}
foreach candidate $candidates {
  lassign $candidate gate slack
  set name [$gate getName]
  set leaves [branch_leaves [[$gate findITerm GCLK] getNet]]
  if {$leaves eq "mixed" || ![llength $leaves] || [lsearch -exact $leaves $gate] >= 0} {
    puts [format "leaf gates: %s (%.1f ps) left at its root, its branch has no single leaf level" $name $slack]
    continue
  }
  set enable [[$gate findITerm ENA] getNet]
  set test [[$gate findITerm SE] getNet]
  set index 0
  foreach leaf $leaves {
    set new [odb::dbInst_create $block $leaf_master ${name}_leaf_$index]
    [$new findITerm CLK] connect [[$leaf findITerm A] getNet]
    [$new findITerm ENA] connect $enable
    [$new findITerm SE] connect $test
    [$new findITerm GCLK] connect [[$leaf findITerm Y] getNet]
    $new setLocation {*}[$leaf getLocation]
    $new setPlacementStatus PLACED
    odb::dbInst_destroy $leaf
    incr index
  }
  set root [odb::dbInst_create $block $buffer_master ${name}_root]
  [$root findITerm A] connect [[$gate findITerm CLK] getNet]
  [$root findITerm Y] connect [[$gate findITerm GCLK] getNet]
  $root setLocation {*}[$gate getLocation]
  $root setPlacementStatus PLACED
  odb::dbInst_destroy $gate
  incr moved
  incr leaf_gates $index
  puts [format "leaf gates: %s (%.1f ps) moved to %d leaves" $name $slack $index]
}
puts "leaf gates: $moved gates moved to $leaf_gates leaf gates"
global_connect

# LEGALISATION
estimate_parasitics -placement
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] scan_reorder.tcl]
write_db $::env(BUILD_DIR)/cts_tree.odb

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 400 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# CLOCK REPORTS
foreach corner {slow fast} {
  puts "mean arrival of clk at $corner: [mean_clock_arrival clk $corner] ps"
}
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# ELECTRICAL REPAIR
# Scan stitching after placement leaves the scan enable and the chains unbuffered.
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)

# PORT INPUT DELAY CELLS
# Port inputs have a minimum delay of 0 from the mean arrival, and the derates act on the whole clock
# path on both sides, so about 2,900 input paths miss hold by a median of 24 ps at the fast corner
# before repair. An input buffer that drives register data pins alone becomes a delay cell, which
# takes most of that without a cell more.
set delayed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set registers_only 1
  foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$pin isOutputSignal]} continue
    if {![string match SDF* [[[$pin getInst] getMaster] getName]] || [[$pin getMTerm] getName] ne "D"} {
      set registers_only 0
    }
  }
  if {!$registers_only} continue
  $buffer swapMaster [[ord::get_db] findMaster $::env(INPUT_DELAY_CELL)]
  incr delayed
}
puts "port inputs: $delayed input buffers became $::env(INPUT_DELAY_CELL)"
estimate_parasitics -placement

# TIMING REPAIR
# Scan hops between clock branches need about 13,000 hold buffers, past the default cap of 20% of
# the instances (RSZ-0060 in run cts-1).
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT) -max_buffer_percent $::env(HOLD_BUFFER_PCT) -verbose
detailed_placement
check_placement -verbose
optimize_mirroring

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew -setup
report_clock_skew -hold
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 -group_path_count 5 > $report_dir/cts_setup_$corner.txt
  report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 -group_path_count 5 > $report_dir/cts_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt

write_db $::env(BUILD_DIR)/cts.odb
