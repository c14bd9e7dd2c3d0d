# The setup arc of st_valid for a rising input is moved 4 ps later, one step over the view check's
# tolerance of 3 ps.
set input [open $::env(VIEW_LIB)]
set output [open $::env(CASE_LIB) w]
set pin ""
set type ""
set armed 0
set moved 0
while {[gets $input line] >= 0} {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type : (\w+);} $line -> type
  if {$pin eq "st_valid" && $type eq "setup_rising" && [regexp {^\s*rise_constraint\(} $line]} {
    set armed 1
  } elseif {$armed && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set line [format "%s%.5f%s" $head [expr {$value + 4.0}] $tail]
    set armed 0
    incr moved
  }
  puts $output $line
}
close $input
close $output
if {$moved != 1} {
  puts "perturbed_arc: moved $moved arcs, not one"
  exit 1
}
