yosys -import
package require json

set design $::env(DESIGN)
set out_dir $::env(BUILD_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set map_libs {}
foreach lib $::env(SYNTH_MAP_LIBS) {
  lappend map_libs -liberty $lib
}

# LIBRARIES
foreach lib [concat $::env(SYNTH_MAP_LIBS) $::env(SYNTH_BLACKBOX_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The clock gates of the RTL are kit cells and must survive as they are.
setattr -set keep 1 t:ICG*

# COARSE
# Registers are kept from the start, so that synthesis never merges two of them, and named after their
# RTL signals once they are single bits.
yosys proc
setattr -set keep 1 t:\$*dff* t:\$*dlatch* t:\$*ff
synth -top $design -hieropt -run coarse:fine

# FINE
synth -top $design -hieropt -run fine:check
yosys rename -wire t:\$_*DFF* t:\$_*LATCH*
opt -purge
techmap -map $::env(SYNTH_LATCH_MAP)
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt
setundef -zero
abc -D $::env(SYNTH_CLOCK_PS) -script $::env(SYNTH_ABC_SCRIPT) {*}$map_libs {*}$dont_use
splitnets
opt_clean -purge

# UNIT COUNT
# Cells are counted per module before flattening, then multiplied by the module's instance count.
set stat_libs {}
foreach lib [concat $::env(SYNTH_MAP_LIBS) $::env(SYNTH_BLACKBOX_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_libs -top $design
tee -q -o $report_dir/synth_stat.json stat -json {*}$stat_libs -top $design

set handle [open $report_dir/synth_stat.json]
set text [read $handle]
set stat [json::json2dict [string range $text [string first "\{" $text] end]]
close $handle
set modules [dict get $stat modules]
proc module_key {modules name} {
  foreach key [dict keys $modules] {
    if {[string trimleft $key "\\"] eq $name} { return $key }
  }
  return ""
}
set instances [dict create $design 1]
set order [list $design]
for {set i 0} {$i < [llength $order]} {incr i} {
  set parent [lindex $order $i]
  set by_type [dict get $modules [module_key $modules $parent] num_cells_by_type]
  dict for {type count} $by_type {
    set child [string trimleft $type "\\"]
    if {[module_key $modules $child] eq ""} continue
    if {$child ni $order} { lappend order $child }
    dict incr instances $child [expr {$count * [dict get $instances $parent]}]
  }
}
set units {}
foreach module $order {
  set own 0
  set data [dict get $modules [module_key $modules $module]]
  dict for {type count} [dict get $data num_cells_by_type] {
    if {[module_key $modules [string trimleft $type "\\"]] eq ""} { incr own $count }
  }
  set copies [dict get $instances $module]
  set unit [regsub {\$.*$} [regsub {^\$paramod\\?\\?} $module ""] ""]
  if {![dict exists $units $unit]} { dict set units $unit [dict create count 0 copies 0] }
  dict set units $unit count [expr {[dict get $units $unit count] + $own * $copies}]
  dict set units $unit copies [expr {[dict get $units $unit copies] + $copies}]
}
set handle [open $report_dir/synth_units.txt w]
puts $handle [format "%-24s %7s %9s" unit copies cells]
set total 0
dict for {unit data} $units {
  puts $handle [format "%-24s %7d %9d" $unit [dict get $data copies] [dict get $data count]]
  incr total [dict get $data count]
}
puts $handle [format "%-24s %7s %9d" total "" $total]
puts $handle [format "area %.1f um2 with the macros" [dict get $stat design area]]
close $handle
puts [exec cat $report_dir/synth_units.txt]

# SYNCHRONISERS
# Their flops are listed for the scan stitcher, which must not end a chain on one.
foreach module $::env(SCAN_SYNC_MODULES) {
  setattr -set synchroniser 1 $module\$*/t:DFF*
}

# NETLIST
flatten
tee -q -o $out_dir/synchronisers.txt select -list a:synchroniser
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(SYNTH_BUFFER)
check -assert -mapped
tee -q -o $report_dir/synth_flat_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
