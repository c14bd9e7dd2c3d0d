read_db $::env(BUILD_DIR)/pdn.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# KEEPOUTS
# Signal pins stay clear of the M5 supply straps, so that every pin escapes straight into the core.
set keepout [expr {round($::env(PIN_KEEPOUT_UM) * $dbu)}]
set blocked {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
    }
  }
}
set blocked [lsort -integer -index 0 $blocked]

# TRACKS
# M7 pins use every other track, because their vias down to M6 would break the V6 spacing on
# neighbouring tracks. M5 pins escape straight along their own tracks.
set slots {}
foreach {layer_name step} {M5 1 M7 2} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set free {}
  set spacing [expr {$step * [$layer getPitch]}]
  set half [expr {[$layer getWidth] / 2}]
  set index 0
  foreach x [$grid getGridX] {
    while {$index < [llength $blocked] && [lindex $blocked $index 1] < $x - $half} { incr index }
    set hit 0
    for {set i $index} {$i < [llength $blocked] && [lindex $blocked $i 0] <= $x + $half} {incr i} {
      if {[lindex $blocked $i 1] >= $x - $half} { set hit 1; break }
    }
    if {!$hit} { lappend free $x }
  }
  foreach edge {south north} {
    dict set slots $edge,$layer_name [dict create tracks $free next 0 last -1000000 spacing $spacing \
      width [$layer getWidth] layer $layer]
  }
}

# PLACEMENT
# Each pin takes the first free track at or east of its position in the file, east of the pin before it.
set length [expr {round(0.3 * $dbu)}]
# The east end keeps a micron in reserve for pins that had to move east of their position.
set edge_margin [expr {round(1.0 * $dbu)}]
set x_low [expr {[$die xMin] + $edge_margin}]
set x_span [expr {[$die dx] - 3 * $edge_margin}]
set last_x {south -1 north -1}
set placed 0
set handle [open $::env(PIN_ORDER)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line edge layer_name position name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pin $name of $::env(PIN_ORDER) is not a port of the block" }
  set slot [dict get $slots $edge,$layer_name]
  set tracks [dict get $slot tracks]
  set target [expr {max($x_low + round($position * $x_span), [dict get $last_x $edge] + 1, [dict get $slot last] + [dict get $slot spacing])}]
  set next [dict get $slot next]
  while {$next < [llength $tracks] && [lindex $tracks $next] < $target} { incr next }
  if {$next >= [llength $tracks] || [lindex $tracks $next] > [$die xMax] - $edge_margin / 2} {
    error "no room for pin $name on the $edge edge"
  }
  set x [lindex $tracks $next]
  dict set slots $edge,$layer_name next [expr {$next + 1}]
  dict set slots $edge,$layer_name last $x
  dict set last_x $edge $x
  set half [expr {[dict get $slot width] / 2}]
  if {$edge eq "south"} {
    set y_low [$die yMin]
  } else {
    set y_low [expr {[$die yMax] - $length}]
  }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [dict get $slot layer] [expr {$x - $half}] $y_low [expr {$x + $half}] [expr {$y_low + $length}]
  $bpin setPlacementStatus FIRM
  incr placed
}
close $handle

# COVERAGE
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] is missing from $::env(PIN_ORDER)" }
}
puts "PINS placed $placed"

write_db $::env(BUILD_DIR)/pins.odb
