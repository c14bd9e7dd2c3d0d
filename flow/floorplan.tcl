# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO_UM)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} { lappend macros $inst }
}
if {[llength $macros] != 16} {
  error "expected 16 $::env(MACRO_NAME) macros, found [llength $macros]"
}

# OUTLINE
# Cell area counts the scan flops that replace plain flops after this step.
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQNx*_ASAP7* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area - $area}]
    incr flops
  }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {16 * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]
set area [expr {$macro_area + $cell_area / $::env(UTILIZATION)}]
set width [expr {sqrt($area * $::env(ASPECT_RATIO))}]
set height [expr {$width / $::env(ASPECT_RATIO)}]
# The width is a multiple of both the site and the M5 pitch, the height of two rows.
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {round($height / 0.54) * 0.54}]
puts [format "outline by the utilization rule %.3f x %.3f um" $width $height]

# The outline was fixed at RTL freeze, so a later netlist keeps it.
lassign $::env(OUTLINE_UM) width height
set margin $::env(CORE_MARGIN_UM)
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(TRACKS_TCL)
puts [format "OUTLINE %.3f x %.3f um, cell area %.1f um2 with %d scan flops, macros with halos %.1f um2" \
  $width $height $cell_area $flops $macro_area]

# MACRO ROW
# Macro m holds banks 2m and 2m+1, and its index is read from the read-data pins that its output
# reaches, so no instance name is assumed.
proc macro_index {macro} {
  set net [[$macro findITerm "rdata_out\[0\]"] getNet]
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  for {set i 0} {$i < [llength $nets] && $i < 200} {incr i} {
    set net [lindex $nets $i]
    foreach bterm [$net getBTerms] {
      if {[regexp {^rd_data\[(\d+)\]$} [$bterm getName] -> bit]} { return [expr {$bit / 64}] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend nets $next
      }
    }
  }
  error "no rd_data pin found behind [$macro getName]"
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set pitch [expr {floor($core_width / 16.0 / 0.054) * 0.054}]
set channel [expr {$pitch - $macro_width}]
# The macro origin sits on the M4 pitch, so that its pins lie on tracks.
set y [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]
# Every macro, the westmost too, has its channel on the west, where its pins are.
set west [expr {floor(($core_left + $channel) / 0.054) * 0.054}]
set taken {}
foreach macro $macros {
  set index [macro_index $macro]
  if {[dict exists $taken $index]} { error "macros [dict get $taken $index] and [$macro getName] both read bank pair $index" }
  dict set taken $index [$macro getName]
  set x [expr {$west + $index * $pitch}]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0
  $macro setPlacementStatus FIRM
  set keepout [expr {round($halo * $dbu)}]
  odb::dbBox_create $macro $keepout $keepout $keepout $keepout
  puts [format "MACRO %2d %s at %.3f %.3f" $index [$macro getName] $x $y]
}

# ROWS AND TAPS
# Rows shorter than a channel are removed, so that the channels stay free for the slice wires.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {$channel + 0.5}]
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

write_db $::env(BUILD_DIR)/floorplan.odb
