read_db $::env(BUILD_DIR)/final.odb
source [file join [file dirname [info script]] load.tcl]
set mode $::env(VIEW_MODE)
set design [[ord::get_db_block] getName]
set sdc $::env(VIEW_DIR)/${design}_$mode.sdc

# CONSTRAINTS OF ONE MODE
# The parasitics are read first, so that the port budgets count from the mean arrival of the routed
# tree, as sign-off reads them.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# STANDALONE SDC
write_sdc -no_timestamp $sdc

# The written file must read nothing and compute nothing, so that it stands alone in any timer.
# Every command is a constraint, and outside braced names there is no variable or expression.
set input [open $sdc]
set text [read $input]
close $input
regsub -all {\\\n\s*} $text " " text
foreach line [split $text \n] {
  set bare $line
  while {[regsub -all {\{[^\{\}]*\}} $bare "" bare]} {}
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^\s*(create_\w+|set_\w+|current_design)\M} $line] || [regexp {\$|\[expr|\msource\M|/opt/} $bare]} {
    error "$sdc is not plain constraints: $line"
  }
}

# SLACK UNDER THE ORIGINAL CONSTRAINTS
# The view check reads the standalone file at each corner and must find these figures again.
set report [open $::env(BUILD_DIR)/reports/views_${mode}_slack.txt w]
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [lindex [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts $report [format "%s %s %s %.3f" $mode $corner $side [expr {[$worst slack] * 1e12}]]
  }
}
close $report
