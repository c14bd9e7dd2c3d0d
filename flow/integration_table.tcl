package require json

proc need {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "INTEGRATION FAIL $path is missing or empty"
    exit 1
  }
  return $path
}

proc lines {path} {
  set input [open [need $path]]
  set text [read $input]
  close $input
  return [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#|$)}]
}

proc number {value where} {
  if {![string is double -strict $value]} {
    puts "INTEGRATION FAIL $where: '$value' is not a number"
    exit 1
  }
  return $value
}

set build_dir $::env(BUILD_DIR)

# CLOCK INSERTION AND ASYNCHRONOUS PATHS
puts "Clock insertion delay at the registers, midway between early and late (ps)"
puts [format "  %-9s %-6s %8s %8s %8s %10s" clock corner mean least most registers]
set paths {}
foreach corner $::env(VIEW_CORNERS) {
  foreach line [lines $build_dir/reports/integration_$corner.txt] {
    if {[lindex $line 0] eq "insertion" && [llength $line] == 7} {
      lassign $line kind clock at mean least most count
      puts [format "  %-9s %-6s %8.1f %8.1f %8.1f %10d" $clock $corner [number $mean $clock] [number $least $clock] \
        [number $most $clock] [number $count $clock]]
    } elseif {[lindex $line 0] eq "path" && [llength $line] == 6} {
      lappend paths $line
    } else {
      puts "INTEGRATION FAIL integration_$corner.txt: unparsed line '$line'"
      exit 1
    }
  }
}
puts "\nWorst path from the asynchronous and static inputs, with the block's derates (ps)"
puts [format "  %-11s %-6s %8s %8s  %s" input corner arrival slack endpoint]
foreach line $paths {
  lassign $line kind port corner arrival slack endpoint
  puts [format "  %-11s %-6s %8.1f %8.1f  %s" $port $corner [number $arrival $port] [number $slack $port] $endpoint]
}

# PORT FIGURES
# The worst pin of each interface: setup time at SS and hold time at FF against the rising clock
# at the block's clock pin, and the longest clock-to-output at SS and the shortest at FF.
set worst {}
foreach corner {SS FF} {
  foreach line [lines $::env(VIEW_CHECK_DIR)/flat_$corner.txt] {
    if {[llength $line] != 4} {
      puts "INTEGRATION FAIL flat_$corner.txt: unparsed line '$line'"
      exit 1
    }
    lassign $line port check rise fall
    if {($corner eq "SS") != ($check in {setup output_max})} continue
    set key [list $corner $check]
    regexp {^(ret0|ret1|cpl0|cpl1|st|rd|ring_in|ring_out|scan)_} $port -> interface
    set direction [expr {$check in {setup hold} ? "in" : "out"}]
    set row [list $interface $direction]
    foreach value [list [number $rise $port] [number $fall $port]] {
      if {![dict exists $worst $row $key]} {
        dict set worst $row $key [list $port $value]
      }
      set held [lindex [dict get $worst $row $key] 1]
      if {$check eq "output_min" ? $value < $held : $value > $held} {
        dict set worst $row $key [list $port $value]
      }
    }
  }
}
puts "\nPort figures, worst pin of each interface (ps, from the clock pin)"
puts [format "  %-9s %-4s %-28s %-28s" interface dir "SS setup or output max" "FF hold or output min"]
foreach row [lsort [dict keys $worst]] {
  set cells {}
  foreach key [dict keys [dict get $worst $row]] {
    lassign [dict get $worst $row $key] port value
    lappend cells [format "%7.1f %-20s" $value $port]
  }
  puts [format "  %-9s %-4s %-28s %-28s" {*}$row {*}$cells]
}

# SCAN CHAINS
set lengths {}
set lockups 0
foreach line [lrange [lines $build_dir/reports/scan_chains.txt] 1 end] {
  lappend lengths [number [lindex $line 1] "scan chain [lindex $line 0]"]
  incr lockups [number [lindex $line 2] "scan chain [lindex $line 0]"]
}
puts [format "\nScan: %d chains of %d to %d flops, %d lockup latches" [llength $lengths] \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups]

# OUTLINE AND PINS
foreach line [lines $::env(VIEW_DIR)/smem.lef] {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} break
}
if {![info exists width]} {
  puts "INTEGRATION FAIL smem.lef has no SIZE"
  exit 1
}
puts [format "\nOutline %.3f x %.3f um, from the LEF" [number $width width] [number $height height]]
set edges {}
set layers_of {}
foreach line [lines $::env(VIEW_DIR)/smem_pins.txt] {
  lassign $line name edge layer x
  dict lappend edges $edge [number $x $name]
  dict incr layers_of $edge,$layer
}
foreach edge [dict keys $edges] {
  set xs [dict get $edges $edge]
  set counts {}
  foreach layer {M5 M7} {
    lappend counts [expr {[dict exists $layers_of $edge,$layer] ? [dict get $layers_of $edge,$layer] : 0}]
  }
  puts [format "Pins %s: %d (M5 %d, M7 %d), x = %.3f to %.3f um" $edge [llength $xs] {*}$counts \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# SUPPLY PINS
set straps {}
set pin ""
foreach line [lines $::env(VIEW_DIR)/smem.lef] {
  if {[regexp {^\s*PIN (VDD|VSS)$} $line -> net]} { set pin $net }
  if {[regexp {^\s*END (VDD|VSS)$} $line]} { set pin "" }
  if {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend straps $pin [list $x0 [expr {$x1 - $x0}] $y0 $y1]
  }
}
foreach net {VDD VSS} {
  set sorted [lsort -real -index 0 [dict get $straps $net]]
  set pitch [expr {([lindex $sorted end 0] - [lindex $sorted 0 0]) / ([llength $sorted] - 1)}]
  puts [format "Supply %s: %d M9 straps %.2f um wide, %.2f um apart, first at x = %.2f um, y = %.3f to %.3f um" $net \
    [llength $sorted] [lindex $sorted 0 1] $pitch [lindex $sorted 0 0] [lindex $sorted 0 2] [lindex $sorted 0 3]]
}

# SIGN-OFF FIGURES
set report_path $::env(SIGNOFF_OUT)/report.json
set input [open [need $report_path]]
set report [json::json2dict [read $input]]
close $input
set figures [dict get $report figures]
puts [format "\nSign-off run in %s: verdict %s" $::env(SIGNOFF_OUT) [dict get $report verdict]]
puts [format "  power on the copy workload %.2f mW, an estimate, since the macros have a typical view only" \
  [number [dict get $figures power_mw] power_mw]]
foreach item [dict get $report checks ir items] {
  puts "  static IR [dict get $item name]: [dict get $item text]"
}
foreach clock {clk ring_clk} {
  foreach corner {SS TT FF} {
    set name clock_arrival_${clock}_func_${corner}_ns
    puts [format "  mean %s arrival at %s, as sign-off reads it: %.1f ps" $clock $corner \
      [expr {1000 * [number [dict get $figures $name] $name]}]]
  }
}
