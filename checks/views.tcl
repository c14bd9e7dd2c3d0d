set view_dir $::env(VIEW_DIR)
set check_dir $::env(VIEW_CHECK_DIR)
set failures 0

proc fail {message} {
  incr ::failures
  puts "VIEWS FAIL $message"
}

proc pass {message} {
  puts "VIEWS PASS $message"
}

proc need {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "VIEWS FAIL $path is missing or empty"
    exit 1
  }
  return $path
}

foreach name {smem.lef smem.v smem_pwr.v smem_pins.txt smem.gds smem_func.sdc smem_shift.sdc
              smem_SS.lib smem_TT.lib smem_FF.lib smem_SS_min.lib smem_TT_min.lib smem_FF_min.lib
              smem_SS.spef smem_TT.spef smem_FF.spef} {
  need $view_dir/$name
}

# KIT AND BLOCK LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

if {$::env(VIEW_CHECK) eq "netlist"} {
  # NETLIST
  # Each netlist must link against the kit's cells and the macro alone.
  set netlist $::env(VIEW_NETLIST)
  read_verilog [need $view_dir/$netlist]
  link_design smem
  set block [ord::get_db_block]
  set macros 0
  set supplied 0
  set cells 0
  foreach inst [$block getInsts] {
    incr cells
    if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} { incr macros }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "VDD"} {
        incr supplied
      }
    }
  }
  if {$macros != 16} { fail "$netlist: $macros macros, not 16" }
  if {[string match *_pwr.v $netlist]} {
    if {[$block findBTerm VDD] eq "NULL" || [$block findBTerm VSS] eq "NULL"} { fail "$netlist has no VDD and VSS ports" }
    if {$supplied != $cells} { fail "$netlist: $supplied of $cells instances have VDD on their supply pin" }
  } elseif {[$block findBTerm VDD] ne "NULL"} {
    fail "$netlist has supply ports"
  }
  pass "$netlist links: $cells instances, $macros macros, [llength [$block getBTerms]] ports"

} else {
  # ABSTRACT IN A PARENT
  # A wrapper with the netlist's own ports places the block as a macro of its LEF and links it.
  read_lef [need $view_dir/smem.lef]
  set input [open $view_dir/smem.v]
  set ports {}
  set declarations {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    }
    if {[regexp {^\s*wire\M|^endmodule} $line]} break
  }
  close $input
  set output [open $check_dir/smem_parent.v w]
  puts $output "module smem_parent ([join $ports {, }]);"
  puts $output [join $declarations \n]
  set connections {}
  foreach name $ports {
    lappend connections ".$name\($name\)"
  }
  puts $output "  smem u_smem ([join $connections {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $check_dir/smem_parent.v
  link_design smem_parent

  set master [[ord::get_db] findMaster smem]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [[ord::get_db_block] findInst u_smem]
  if {$inst eq "NULL" || [$inst getMaster] ne $master} { fail "the wrapper's u_smem is not the LEF macro smem" }
  set open 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
  if {$open} { fail "$open pins of the LEF macro are left open by the netlist's ports" }

  # OUTLINE
  lassign $::env(OUTLINE_UM) width height
  set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  if {[$master getType] ne "BLOCK" || abs([lindex $size 0] - $width) > 0.0005 || abs([lindex $size 1] - $height) > 0.0005} {
    fail "LEF macro is [$master getType] of $size um, not a BLOCK of $width x $height um"
  } else {
    pass "LEF macro smem is a BLOCK of $width x $height um, linked in a parent through [llength $ports] ports"
  }

  # PINS AGAINST THE PIN-ORDER FILE
  set listed {}
  set input [open [need $view_dir/smem_pins.txt]]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name edge layer x y
    if {[llength $line] != 5 || ![string is double -strict $x] || ![string is double -strict $y]} {
      fail "smem_pins.txt: unparsed line '$line'"
      continue
    }
    lappend listed [list $name $edge $layer $x $y]
  }
  close $input
  set rule {}
  set input [open [need $::env(PIN_ORDER)]]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend rule [list [lindex $line 3] [lindex $line 0] [lindex $line 1]]
  }
  close $input
  set index 0
  foreach entry $listed {
    lassign $entry name edge layer x y
    if {[lindex $rule $index] ne [list $name $edge $layer]} {
      fail "smem_pins.txt line $index: $name $edge $layer, where the pin order has [lindex $rule $index]"
    }
    incr index
  }
  if {[llength $listed] != [llength $rule]} { fail "smem_pins.txt has [llength $listed] pins, the pin order [llength $rule]" }

  set positions {}
  foreach entry $listed {
    dict set positions [lindex $entry 0] [lrange $entry 1 end]
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
      if {$layers ne "M9" || [$mterm getSigType] ne [dict get {VDD POWER VSS GROUND} $name]} {
        fail "supply pin $name is [$mterm getSigType] on $layers"
      } else {
        pass "supply pin $name [$mterm getSigType] on M9, [llength $boxes] straps"
      }
      continue
    }
    incr signal_pins
    if {![dict exists $positions $name]} {
      fail "LEF pin $name is not in smem_pins.txt"
      continue
    }
    lassign [dict get $positions $name] edge layer x y
    set box [lindex $boxes 0]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set side [expr {[$box yMin] == 0 ? "south" : ([$box yMax] == [$master getHeight] ? "north" : "neither")}]
    if {[llength $boxes] != 1 || [[$box getTechLayer] getName] ne $layer || $side ne $edge
        || abs([lindex $centre 0] - $x) > 0.0005 || abs([lindex $centre 1] - $y) > 0.0005} {
      fail "LEF pin $name on [[$box getTechLayer] getName] at $centre ($side), smem_pins.txt gives $edge $layer $x $y"
    }
  }
  if {$signal_pins != [dict size $positions]} {
    fail "the LEF has $signal_pins signal pins, smem_pins.txt [dict size $positions]"
  } else {
    pass "$signal_pins signal pins at the edges, layers and positions of smem_pins.txt, in the pin order"
  }

  # OBSTRUCTIONS
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      lappend covered [[$box getTechLayer] getName]
    }
    if {[[$box getTechLayer] getName] eq "M9"} { fail "obstruction on M9, over the supply pins" }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {$layer ni $covered} { fail "no obstruction over the whole outline on $layer" }
  }
  pass "obstructions over the whole outline on [lsort -unique $covered]"
}

if {$failures} {
  puts "VIEWS FAIL $::env(VIEW_CHECK), failures: $failures"
  exit 1
}
