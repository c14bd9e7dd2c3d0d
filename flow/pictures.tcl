read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}] \
  [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]]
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

# LAYOUT
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width $width $::env(PICTURE_DIR)/layout.png

# CLOCK NETS
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $area -width $width $::env(PICTURE_DIR)/clock.png
