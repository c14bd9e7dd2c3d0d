# DATABASE
# Without VT_DB the database of the latest stage that exists is read.
if {[info exists ::env(VT_DB)]} {
  set database $::env(VT_DB)
} else {
  set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/smem"}]
  set database ""
  foreach stage {final route cts placed} {
    if {[file exists $build_dir/$stage.odb]} {
      set database $build_dir/$stage.odb
      break
    }
  }
  if {$database eq ""} {
    puts "VT FAIL no placed, clock-tree or routed database in $build_dir"
    exit 1
  }
}
if {![file exists $database]} {
  puts "VT FAIL $database does not exist"
  exit 1
}
read_db $database

# The specification's limit is 32% of cells.
set limit_pct [expr {[info exists ::env(VT_SLVT_LIMIT_PCT)] ? $::env(VT_SLVT_LIMIT_PCT) : 32.0}]
if {![string is double -strict $limit_pct]} {
  puts "VT FAIL VT_SLVT_LIMIT_PCT '$limit_pct' is not a number"
  exit 1
}

# COUNT BY THRESHOLD
# Taps, fill and decaps (well tap and spacer classes) and macros are left out. A standard cell
# without a known threshold suffix fails the check rather than being skipped.
array set count {SL 0 L 0 R 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set name [$master getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    lappend unknown $name
  }
}

# RESULT
set total [expr {$count(SL) + $count(L) + $count(R)}]
puts "database $database"
puts "cells LVT $count(L), RVT $count(R), SLVT $count(SL), total $total"
if {[llength $unknown] > 0} {
  puts "VT FAIL [llength $unknown] cells of no known threshold, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
if {$total == 0} {
  puts "VT FAIL no standard cells in $database"
  exit 1
}
set share_pct [expr {100.0 * $count(SL) / $total}]
if {$share_pct > $limit_pct} {
  puts [format "VT FAIL SLVT share %.2f%% above %.2f%%" $share_pct $limit_pct]
  exit 1
}
puts [format "VT PASS SLVT share %.2f%% within %.2f%%" $share_pct $limit_pct]
