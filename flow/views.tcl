read_db $::env(BUILD_DIR)/final.odb
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set design [[ord::get_db_block] getName]

# LIBERTY OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, the fast view took the
# slow corner's clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(LAYER_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CONSTRAINTS
# The boundary is left undriven. A driving cell on the clock port would be counted into every arc
# of the timing model. The tree is declared built only after the SDC, so that the port delays count
# from the clock pins, since the model's arcs do.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FUNC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

# PARASITICS
# Extraction alone leaves the timer on unannotated nets, so the SPEF is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# TIMING MODEL
set raw_model $view_dir/${design}_$corner.raw.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw_model

# ARCS OF THE MODEL
# Both resets are asynchronous at the pins and reach only their synchronisers, which the block bounds
# by a maximum delay. The model writer gives them the clear pins' recovery as a setup arc against the
# clock, which the parent must not time, so their arcs are left out.
set asynchronous {rst_n ring_rst_n}
set checks {}
set outputs {}
set input [open $raw_model]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} continue
  if {![regexp {^\s*timing_type : (\w+);} $line -> type] || $pin in $asynchronous} continue
  if {$type in {setup_rising hold_rising}} {
    dict set checks $pin $type $clock
  } elseif {$type eq "rising_edge"} {
    dict set outputs $pin $clock
  }
}
close $input
set_clock_uncertainty 0 [all_clocks]

# SETUP AND HOLD WITH THE BLOCK'S OCV
# The model writer sets the derates aside. Its clock-to-output arcs then take the parent's own 5%,
# as every cell does, but its setup and hold arcs would lose the block's, up to 5% of the data and
# clock paths inside. Each of them is replaced by the derated figure of the flat timing, read as the
# port's slack with a port delay of 0 and no uncertainty.
set figures {}
dict for {pin types} $checks {
  if {[llength [lsort -unique [dict values $types]]] > 1} { error "$pin has arcs to [dict values $types]" }
  set clock [lindex [dict values $types] 0]
  set port [get_ports $pin]
  set_input_delay 0 -clock $clock $port
  dict set period_of $pin [get_property [get_clocks $clock] period]
}
dict for {pin types} $checks {
  set port [get_ports $pin]
  foreach rf {rise fall} {
    if {[dict exists $types setup_rising]} {
      dict set figures $pin setup_rising $rf [expr {[dict get $period_of $pin] - [get_property $port slack_max_$rf]}]
    }
    if {[dict exists $types hold_rising]} {
      dict set figures $pin hold_rising $rf [expr {-[get_property $port slack_min_$rf]}]
    }
  }
}

# CLOCK-TO-OUTPUT OF THE SHORTEST PATHS
# The model writer gives each output one table, of its longest path, which would also serve the
# parent's hold. A second library, for min analysis, moves each table down by the difference
# between the longest and the shortest path at the SDC's load, both without derates. Outputs gated
# by the reset have a long path through the synchroniser and a short one from their own register.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
dict for {pin clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $pin]
}
set spread {}
dict for {pin clock} $outputs {
  set port [get_ports $pin]
  set period [get_property [get_clocks $clock] period]
  foreach rf {rise fall} {
    set longest [expr {$period - [get_property $port slack_max_$rf]}]
    set shortest [get_property $port slack_min_$rf]
    if {$shortest > $longest + 0.5} { error "$pin $rf: shortest path $shortest ps over the longest $longest ps" }
    dict set spread $pin $rf [expr {$longest - $shortest}]
  }
}

# LIBRARIES
set input [open $raw_model]
set output [open $view_dir/${design}_$corner.lib w]
set output_min [open $view_dir/${design}_${corner}_min.lib w]
set replaced 0
set moved 0
set skipped 0
set skipping 0
set constraint ""
set table ""
while {[gets $input line] >= 0} {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {!$skipping && $pin in $asynchronous && [regexp {^\s*timing\(\) \{} $line]} {
    set skipping 1
    set depth 0
    incr skipped
  }
  if {$skipping} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} { set skipping 0 }
    continue
  }
  regexp {^\s*timing_type : (\w+);} $line -> type
  set line_min $line
  if {[regexp {^library \((\w+)\)(.*)$} $line -> name tail]} {
    set line_min "library (${name}_min)$tail"
  } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> rf shape]} {
    if {$type ni {setup_rising hold_rising}} { error "$pin: $type arc, which is not derated here" }
    if {$shape ne "scalar"} { error "$pin $type: constraint table $shape where a scalar was expected" }
    set constraint $rf
  } elseif {$constraint ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    set figure [dict get $figures $pin $type $constraint]
    # The derates only add to either check, so a figure below the model's, or far above it, is a
    # path that the timer did not read as the model did.
    if {$figure < $value - 0.5 || $figure > $value + 100.0} {
      error "$pin $type $constraint: derated $figure ps against $value ps in the model"
    }
    set line [format "%s%.5f%s" $head $figure $tail]
    set line_min $line
    set constraint ""
    incr replaced
  } elseif {$type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
    set table $rf
  } elseif {$table ne "" && [regexp {^(\s*values\(")([-0-9.eE+,]+)("\);.*)$} $line -> head values tail]} {
    set shift [dict get $spread $pin $table]
    set line_min $head[join [lmap value [split $values ,] { format %.5f [expr {$value - $shift}] }] ,]$tail
    set table ""
    incr moved
  }
  puts $output $line
  puts $output_min $line_min
}
close $input
close $output
close $output_min
file delete $raw_model
puts "VIEWS $corner: $replaced setup and hold figures derated, $moved clock-to-output tables moved for min, $skipped reset arcs left out"
