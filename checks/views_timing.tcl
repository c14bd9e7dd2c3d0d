set view_dir $::env(VIEW_DIR)
set check_dir $::env(VIEW_CHECK_DIR)
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set failures 0

proc fail {message} {
  incr ::failures
  puts "VIEWS FAIL $message"
}

proc need {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "VIEWS FAIL $path is missing or empty"
    exit 1
  }
  return $path
}

# The standalone SDC with its continuation lines joined, one command a line.
proc sdc_commands {path} {
  set input [open [need $path]]
  set text [read $input]
  close $input
  regsub -all {\\\n\s*} $text " " text
  return [split $text \n]
}

# A copy of the standalone SDC whose port delays count from the clock pins, as the model's arcs do,
# with no driving cell, since the model was written undriven. The parent's side keeps only the
# derates that apply to every cell.
proc boundary_sdc {side} {
  set path $::check_dir/boundary_${side}_$::corner.sdc
  set output [open $path w]
  foreach line [sdc_commands $::view_dir/smem_func.sdc] {
    if {[regexp {^\s*(current_design|set_driving_cell)\M} $line]} continue
    if {$side eq "model" && [regexp {^\s*set_timing_derate\M.*\[get_} $line]} continue
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
    if {[regexp {^\s*set_(input|output)_delay\M.*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^\}]+)\}\]} $line -> kind clock port]} {
      dict set ::port_clocks $port $kind $clock
    }
    puts $output $line
  }
  close $output
  return $path
}

# Setup and hold time at an input, and the longest and shortest clock-to-output at an output, from
# the port's slack with a port delay of 0 and no uncertainty.
proc port_figures {} {
  set_clock_uncertainty 0 [all_clocks]
  dict for {port kinds} $::port_clocks {
    dict for {kind clock} $kinds {
      set_${kind}_delay 0 -clock $clock [get_ports $port]
    }
  }
  set figures {}
  dict for {port kinds} $::port_clocks {
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en)$} $port]} continue
    dict for {kind clock} $kinds {
      set period [get_property [get_clocks $clock] period]
      set object [get_ports $port]
      foreach rf {rise fall} {
        set max [get_property $object slack_max_$rf]
        set min [get_property $object slack_min_$rf]
        # An untimed port reads an infinite slack, which Tcl takes for a number.
        if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6 || abs($min) > 1e6} {
          fail "$side $port $rf: no slack ($max, $min)"
          continue
        }
        if {$kind eq "input"} {
          dict set figures $port setup $rf [expr {$period - $max}]
          dict set figures $port hold $rf [expr {-$min}]
        } else {
          dict set figures $port output_max $rf [expr {$period - $max}]
          dict set figures $port output_min $rf $min
        }
      }
    }
  }
  return $figures
}

# LIBRARIES
# The kit's output-port timing groups and its fast RVT revision warn once for each arc.
suppress_msg 1212 1111
set port_clocks {}

if {$side eq "flat"} {
  # FLAT BLOCK
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_verilog [need $view_dir/smem.v]
  link_design smem
  read_spef [need $view_dir/smem_$corner.spef]
  read_sdc [boundary_sdc flat]
  set output [open $check_dir/flat_$corner.txt w]
  dict for {port checks} [port_figures] {
    dict for {check values} $checks {
      puts $output [list $port $check {*}[dict values $values]]
    }
  }
  close $output

} elseif {$side eq "sdc"} {
  # STANDALONE SDC
  # Read as handed off, on the flat block, it must give the slack that the flow's own constraints gave.
  set mode $::env(VIEW_MODE)
  foreach line [sdc_commands $view_dir/smem_$mode.sdc] {
    set bare $line
    while {[regsub -all {\{[^\{\}]*\}} $bare "" bare]} {}
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^\s*(create_\w+|set_\w+|current_design|group_path)\M} $line] || [regexp {\$|\[expr|\msource\M} $bare]} {
      fail "smem_$mode.sdc is not plain constraints: $line"
    }
  }
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_verilog [need $view_dir/smem.v]
  link_design smem
  read_spef [need $view_dir/smem_$corner.spef]
  read_sdc $view_dir/smem_$mode.sdc
  set expected {}
  set input [open [need $::env(VIEW_SLACK)]]
  while {[gets $input line] >= 0} {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} { fail "$::env(VIEW_SLACK): unparsed line '$line'" }
    dict set expected [lindex $line 1] [lindex $line 2] [lindex $line 3]
  }
  close $input
  set flow_corner [dict get {SS slow FF fast} $corner]
  foreach check {max min} {
    set worst [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
      fail "$mode $corner $check: no path"
      continue
    }
    set slack [expr {[$worst slack] * 1e12}]
    if {![dict exists $expected $flow_corner $check]} {
      fail "$::env(VIEW_SLACK) has no $flow_corner $check figure"
      continue
    }
    set flow [dict get $expected $flow_corner $check]
    set line [format "%-5s %s %s slack %.3f ps, flow constraints %.3f ps" $mode $corner $check $slack $flow]
    if {abs($slack - $flow) > 0.05} { fail $line } else { puts "VIEWS PASS $line" }
  }

  # OpenSTA passes no edge through a clock gate whose SE is held at 1, so in shift the scan inputs
  # behind the gates have no hold check. Sign-off times them, and the parent's OpenSTA will not.
  if {$mode eq "shift"} {
    set inputs [get_pins -hierarchical */SI]
    set untimed 0
    foreach pin $inputs {
      if {abs([get_property $pin slack_min]) > 1e6} { incr untimed }
    }
    puts "VIEWS NOTE shift $corner: $untimed of [llength $inputs] scan inputs have no hold check in OpenSTA"
  }

} else {
  # BOUNDARY MODEL
  # The model is read as the parent reads it, in a wrapper of the same ports, its own library for each
  # of max and min analysis, with the parent's 5% on the model's delay arcs.
  read_liberty -max [need $::env(VIEW_LIB)]
  read_liberty -min [need $::env(VIEW_LIB_MIN)]
  read_verilog [need $check_dir/smem_parent.v]
  link_design smem_parent
  read_sdc [boundary_sdc model]
  set model [port_figures]
  set flat {}
  set input [open [need $check_dir/flat_$corner.txt]]
  while {[gets $input line] >= 0} {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      fail "flat_$corner.txt: unparsed line '$line'"
      continue
    }
    lassign $line port check rise fall
    dict set flat $port $check [list rise $rise fall $fall]
  }
  close $input

  # Every figure of every pin is compared. The table gives the worst pin of each group by the flat
  # block: the largest setup and hold times and clock-to-output, and the smallest clock-to-output.
  set tolerance $::env(VIEW_TOLERANCE_PS)
  set worst {}
  set largest {}
  dict for {port checks} $flat {
    regsub {\[\d+\]$} $port "" group
    dict for {check values} $checks {
      set key [list $group $check]
      set sign [expr {$check eq "output_min" ? -1 : 1}]
      foreach rf {rise fall} {
        set value [dict get $values $rf]
        if {![dict exists $model $port $check $rf]} {
          fail "$port $check $rf: no figure from the model"
          continue
        }
        set model_value [dict get $model $port $check $rf]
        set difference [expr {$model_value - $value}]
        if {![dict exists $worst $key] || $sign * ($value - [lindex [dict get $worst $key] 1]) > 0} {
          dict set worst $key [list $port $value $model_value $rf]
        }
        if {![dict exists $largest $key] || abs($difference) > abs([dict get $largest $key])} {
          dict set largest $key $difference
        }
        if {abs($difference) > $tolerance} {
          fail [format "%s %s %s %s: model %.2f ps, flat %.2f ps" $corner $port $check $rf $model_value $value]
        }
      }
    }
  }
  foreach port {rst_n ring_rst_n} {
    foreach clock {clk ring_clk} {
      if {[llength [get_timing_edges -from [get_pins u_smem/$clock] -to [get_pins u_smem/$port]]]} {
        fail "$port has arcs to $clock in the model"
      }
    }
  }
  puts [format "VIEWS %s %-16s %-10s %-20s %-4s %9s %9s %9s" $corner group figure "worst pin" data flat model "largest"]
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] port value model_value rf
    puts [format "VIEWS %s %-16s %-10s %-20s %-4s %9.2f %9.2f %9.2f" $corner {*}$key $port $rf $value $model_value [dict get $largest $key]]
  }
  puts [format "VIEWS %s: %d pins compared, tolerance %.1f ps" $corner [dict size $flat] $tolerance]
}

if {$failures} {
  puts "VIEWS FAIL $side $corner, failures: $failures"
  exit 1
}
puts "VIEWS PASS $side [expr {$side eq "sdc" ? "$mode " : ""}]$corner"
