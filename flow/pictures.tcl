read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set area [list 0 0 $die_width $die_height]
set width $::env(PICTURE_WIDTH)

# ROUTING CONGESTION
# Drawn from the global route's guides, which the global route's database keeps.
if {$::env(PICTURE_KIND) eq "congestion"} {
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -area $area -width $width $::env(PICTURE_DIR)/congestion.png
  exit
}

# CLOCK NETS
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width $width $::env(PICTURE_DIR)/clock.png

# PLACED CELLS BY UNIT
# Signal nets stay visible because the GUI draws the pin markers with them, and only their
# routing shapes are hidden. Buffers, clock tree, taps, fill and halos from the flow are hidden.
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/StdCells/Buffers/Inverters/Timing opt." visible false
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible false
gui::set_display_controls "Blockages/*" visible false

# Flat synthesis keeps the unit's name only on registers, clock gates, ties and macros, so these
# carry the unit colours and the unnamed logic stays grey. The highlight groups have fixed
# colours (0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 6 dark magenta, 7 blue), and the
# legend text repeats them.
set units {
  0 #00ff00 "slices 0, 2 .. 14"  {^g_slice\\\[\d*[02468]\\\]\.}
  1 #ffff00 "slices 1, 3 .. 15"  {^g_slice\\\[\d*[13579]\\\]\.}
  2 #00ffff "return ports"       {^u_return[01]\.}
  3 #ff00ff "store port"         {^u_store\.}
  4 #ff0000 "read path"          {^u_read\.}
  7 #4060ff "ring slave"         {^u_ring\.}
  6 #b030b0 "conflict counters"  {^u_counters\.}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {group color text pattern} $units {
    if {[regexp $pattern $name]} {
      gui::highlight_inst $name $group
      break
    }
  }
}

# macro index
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_slice\\\[(\d+)\\\]} [$inst getName] -> slice]} {
    set box [$inst getBBox]
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $slice center white 14
  }
}

# legend
set entries $units
lappend entries - #a0a0a0 "unnamed logic" - - #ff69b4 "pins" - - white "buffers and fill hidden" -
set column 0
foreach {group color text pattern} $entries {
  gui::add_label [expr {$column % 5 * $die_width / 5}] [expr {-7 - $column / 5 * 4.5}] $text \
    "top left" $color 12
  incr column
}

save_image -area [list -2 -17 [expr {$die_width + 2}] [expr {$die_height + 6}]] -width $width \
  $::env(PICTURE_DIR)/layout.png
