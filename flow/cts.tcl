read_db $::env(BUILD_DIR)/placed.odb
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC_FUNC)

# The enable stays free as in placement, so that hold repair also sees the shift paths. Its setup is
# left out here, because it is held in the functional mode and shifts at 10 ns, where sign-off times it.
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

# Registers that a port reaches, or that reach a port, through logic alone.
proc port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(ret|st_|rd_|cpl)} [$bterm getName]]} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] == $forward} continue
          set inst [$iterm getInst]
          if {[is_sequential [$inst getMaster]]} {
            if {![[$inst getMaster] isBlock]} { dict set found [$inst getName] $inst }
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $found]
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
proc buffer_sinks {pins name} {
  set block [ord::get_db_block]
  set source [[lindex $pins 0] getNet]
  set x 0
  set y 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] ${name}_buffer]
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

# MACRO CLOCK PINS
# The macros leave the clock net while the tree is built. Otherwise the builder gives them a macro tree
# of their own, clocked well before the registers.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  foreach pin {rclk wclk} { [$inst findITerm $pin] disconnect }
}

# PORT TRUNK
# The port registers, and the clock gates in front of them, move to a buffer of their own at the
# south middle, whose subtree the builder then balances against the rest.
set clock_net [$block findNet clk]
set port_sinks {}
set port_gates [dict create]
foreach register [port_registers $block] {
  set pin [$register findITerm CLK]
  if {[$pin getNet] eq $clock_net} {
    lappend port_sinks $pin
    continue
  }
  set gate [net_driver [$pin getNet]]
  if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
    dict set port_gates [$gate getName] [$gate findITerm CLK]
  }
}
dict for {name pin} $port_gates {
  if {[$pin getNet] eq $clock_net} { lappend port_sinks $pin }
}
puts "port trunk: [llength $port_sinks] sinks, [dict size $port_gates] of them clock gates"

buffer_sinks $port_sinks clk_port
set trunk [$block findInst clk_port_buffer]
set core [$block getCoreArea]
$trunk setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {[$core yMin] + 5 * [$block getDbUnitsPerMicron]}]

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

# CORE AND PORT BRANCHES
# The clock splits at the root into a branch for the core and the port trunk. Registers that hang on
# a clock net beside clock gates get a buffer of their own, because the builder would otherwise give
# them a separate tree and delay its root by a long chain to match the gated branches.
set core_sinks {}
foreach pin [$clock_net getITerms] {
  if {[$pin isInputSignal] && [[$pin getInst] getName] ne "clk_port_buffer"} { lappend core_sinks $pin }
}
buffer_sinks $core_sinks clk_core
foreach name {clk_core clk_port ring_clk} {
  set registers {}
  foreach pin [[$block findNet $name] getITerms] {
    if {[$pin isInputSignal] && [regexp {^(DFF|SDF|DLL|DHL|ASYNC)} [[[$pin getInst] getMaster] getName]]} {
      lappend registers $pin
    }
  }
  if {[llength $registers]} {
    buffer_sinks $registers ${name}_registers
    puts "$name: [llength $registers] ungated registers moved to a buffer"
  }
}
global_connect

# CLOCK TREE
# The builder takes its dummy loads from a library with no layout (CTS-0118), so it adds none. Root nets
# keep default spacing, because the double-spacing rule stopped timing repair on this kit.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# MACROS ON THE REGISTER TREE
# Each macro joins the ungated leaf that clocks its slice's write register (or that register's gate),
# through a buffer of its own beside its two clock pins, which load 25 fF each.
set index 0
foreach macro $macros {
  set leaf [ungated_leaf [driving_register [$macro findITerm {waddr_in[0]}]]]
  set pins {}
  foreach pin {rclk wclk} {
    [$macro findITerm $pin] connect $leaf
    lappend pins [$macro findITerm $pin]
  }
  buffer_sinks $pins clk_macro_$index
  incr index
  puts "[$macro getName] clocked from [$leaf getName]"
}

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
# Port inputs have a minimum delay of 0 from the mean arrival, and the return ports' registers are
# clocked up to 50 ps after the mean at the fast corner, so about 3,000 input paths miss hold by a
# median of 50 ps before repair. An input buffer that drives register data pins alone becomes a delay
# cell, which takes a part of that without a cell more.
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
