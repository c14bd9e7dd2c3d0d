read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "PASS $message"
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# SETTINGS
# The figures of the specification: 47% starting utilization, a 5:2 outline, 2 um halos, signals
# up to M7, 16 chains balanced within 10%.
if {$::env(UTILIZATION) != 0.47} { fail "UTILIZATION is $::env(UTILIZATION), not 0.47" }
if {$::env(ASPECT_RATIO) != 2.5} { fail "ASPECT_RATIO is $::env(ASPECT_RATIO), not 2.5" }
if {$::env(MACRO_HALO_UM) < 2.0} { fail "MACRO_HALO_UM is $::env(MACRO_HALO_UM), under 2 um" }
if {$::env(SCAN_CHAINS) != 16} { fail "SCAN_CHAINS is $::env(SCAN_CHAINS), not 16" }
foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
  if {![regexp {^M(\d)-M(\d)$} $::env($name) -> bottom top] || $top > 7} {
    fail "$name is $::env($name), beyond M1 to M7"
  }
}

# OUTLINE
# The die must be the outline frozen with the RTL, 260.064 x 104.220 um.
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 2.5) > 0.05} { fail [format "outline %.3f:1, not 5:2" $aspect] }
if {abs([microns [$die dx]] - 260.064) > 0.001 || abs([microns [$die dy]] - 104.220) > 0.001} {
  fail [format "outline %.3f x %.3f um, not the frozen 260.064 x 104.220 um" [microns [$die dx]] [microns [$die dy]]]
}
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set halo [$inst getHalo]
    set macro_area [expr {$macro_area + ([$master getWidth] + [$halo xMin] + [$halo xMax]) * \
      ([$master getHeight] + [$halo yMin] + [$halo yMax]) / double($dbu * $dbu)}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    # Fill is left out, so that the figure reads the same before and after it.
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set free_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu) - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
# Placement adds port buffers, repair and taps to the 47% that sized the outline.
if {$utilization < 0.45 || $utilization > 0.70} {
  fail [format "utilization %.3f of the area left by macros and halos, outside 0.45 to 0.70" $utilization]
} else {
  pass [format "outline %.2f x %.2f um, utilization %.3f of %.0f um2 left by macros and halos" \
    [microns [$die dx]] [microns [$die dy]] $utilization $free_area]
}

# MACROS
if {[llength $macros] != 16} { fail "[llength $macros] macros, not 16" }
set orients {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  dict set orients [$macro getOrient] 1
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }

  # Pins on the west edge, towards the crossbar channel.
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] > 0.1 * $dbu} {
      fail "macro $name has pin [[$iterm getMTerm] getName] off its west edge"
      break
    }
  }

  # North edge.
  if {[$core yMax] - [$box yMax] > 1.0 * $dbu} {
    fail [format "macro %s ends %.2f um below the core's north edge" $name [microns [expr {[$core yMax] - [$box yMax]}]]]
  }

  # Halo, kept free of rows and cells.
  set halo [$macro getHalo]
  if {$halo eq "NULL" || [$halo xMin] < 2.0 * $dbu || [$halo yMin] < 2.0 * $dbu || [$halo xMax] < 2.0 * $dbu || [$halo yMax] < 2.0 * $dbu} {
    fail "macro $name has no 2 um halo"
    continue
  }
  set keep_x1 [expr {[$box xMin] - [$halo xMin]}]
  set keep_y1 [expr {[$box yMin] - [$halo yMin]}]
  set keep_x2 [expr {[$box xMax] + [$halo xMax]}]
  set keep_y2 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $keep_x1 && [$area xMin] < $keep_x2 && [$area yMax] > $keep_y1 && [$area yMin] < $keep_y2} {
      fail "row [$row getName] runs into the halo of $name"
      break
    }
  }
  dict set keepouts $name [list $keep_x1 $keep_y1 $keep_x2 $keep_y2]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict for {name area} $keepouts {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      fail "cell [$inst getName] lies in the halo of $name"
    }
  }
}
if {[dict keys $orients] ne "R0"} { fail "macro orientations [dict keys $orients], not R0 alone" }

# Each macro's west channel is as wide as the others, the westmost included.
set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set west [$core xMin]
set channels {}
foreach macro $sorted {
  lappend channels [microns [expr {[[$macro getBBox] xMin] - $west}]]
  set west [[$macro getBBox] xMax]
}
set narrow [tcl::mathfunc::min {*}$channels]
set wide [tcl::mathfunc::max {*}$channels]
if {$wide - $narrow > 0.5 || $narrow < 2 * $::env(MACRO_HALO_UM)} {
  fail [format "macro channels from %.2f to %.2f um" $narrow $wide]
} else {
  pass [format "16 macros R0 at the north edge, pins west, channels %.2f to %.2f um, halos clear" $narrow $wide]
}

# PINS
set handle [open $::env(PIN_ORDER)]
set listed {}
set previous {}
set misplaced 0
set disordered 0
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 4} { fail "unreadable line in $::env(PIN_ORDER): $line"; continue }
  lassign $line edge layer position name
  dict set listed $name 1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "pin $name is not a port"; continue }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} { fail "pin $name has [llength $bpins] shapes"; continue }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
  if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
    if {[incr misplaced] <= 5} { fail "pin $name is not on the $edge edge on $layer" }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[dict exists $previous $edge] && $x <= [lindex [dict get $previous $edge] 0]} {
    if {[incr disordered] <= 5} { fail "pin $name lies west of [lindex [dict get $previous $edge] 1], against the order" }
  }
  dict set previous $edge [list $x $name]
}
close $handle
set unlisted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    if {[incr unlisted] <= 5} { fail "port [$bterm getName] is missing from $::env(PIN_ORDER)" }
  }
}
if {$misplaced + $disordered + $unlisted == 0} {
  pass "[dict size $listed] pins on their edges and layers in the order of $::env(PIN_ORDER)"
} else {
  fail "$misplaced pins off their edge or layer, $disordered out of order, $unlisted unlisted"
}

# LAYERS
set high 0
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {(!$supply && $level > 7) || ($supply && $level < 8)} {
        if {[incr high] <= 5} { fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]" }
      }
    }
  }
}
# Routed wires above M7 are sign-off's routing check (top_layer), so only special wires are read here.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
    if {[incr high] <= 5} { fail "signal net [$net getName] has special wires" }
  }
}
if {$high == 0} { pass "signal pins on M1 to M7, supply pins on M8 and M9, no signal net with special wires" }

# SCAN CHAINS
set synchronisers {}
set handle [open $::env(BUILD_DIR)/synchronisers.txt]
foreach line [split [read $handle] "\n"] {
  set name [regsub {^[^/]*/} [string trim $line] ""]
  if {$name ne ""} { dict set synchronisers $name 1 }
}
close $handle

proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set iterm ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {CLK A}} { set iterm $candidate }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

# A buffer or delay cell belongs to chain k when it drives the chain's port or its next scan pin,
# directly or through more of them, as hold repair leaves them.
proc buffer_cell {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc scan_buffer {iterm k {depth 0}} {
  set net [[[$iterm getInst] findITerm Y] getNet]
  if {$net eq "NULL" || $depth > 20} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$k\]"} { return 1 }
  }
  foreach load [$net getITerms] {
    set pin [[$load getMTerm] getName]
    set master [[$load getInst] getMaster]
    if {($pin eq "SI" && [string match SDFH* [$master getName]]) || ($pin eq "D" && [string match DLL* [$master getName]])} { return 1 }
    if {$pin eq "A" && [buffer_cell $master] && [scan_buffer $load $k [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set chained 0
for {set k 0} {$k < 16} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL"} { fail "no port scan_in\[$k\]"; continue }
  set net [$bterm getNet]
  set length 0
  set source ""
  set latched 0
  set last ""
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_out\[$k\]"} {
      set ended 1
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} { set next $iterm; break }
      if {[string match DLL* [$master getName]] && $pin eq "D"} { set next $iterm; break }
      if {[buffer_cell $master] && $pin eq "A" && [scan_buffer $iterm $k]} { set next $iterm }
    }
    if {$next eq ""} break
    set inst [$next getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flop_source [clock_source [$inst findITerm CLK]]
      if {$source ne "" && $flop_source ne $source && !$latched} {
        fail "chain $k changes from $source to $flop_source at [$inst getName] without a lockup latch"
      }
      set source $flop_source
      set latched 0
      set last [$inst getName]
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[string match DLL* $master]} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
    } else {
      set net [[$inst findITerm Y] getNet]
    }
    if {$net eq "NULL"} break
  }
  if {!$ended} {
    fail "chain $k from scan_in\[$k\] does not reach scan_out\[$k\] ($length flops traced)"
    continue
  }
  if {[dict exists $synchronisers [regsub -all {\\} $last ""]]} {
    fail "chain $k ends on the synchroniser flop $last"
  }
  lappend lengths $length
  incr chained $length
}
if {[llength $lengths] == 16} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.10 * $shortest} {
    fail "chains from $shortest to $longest flops, beyond 10%"
  } elseif {$chained != $scan_flops} {
    fail "$chained flops in chains of $scan_flops scan flops"
  } else {
    pass "16 scan chains of $shortest to $longest flops hold all $scan_flops scan flops"
  }
}

# VERDICT
if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
