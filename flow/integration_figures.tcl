read_db $::env(BUILD_DIR)/final.odb
set corner $::env(VIEW_CORNER)
set report [open $::env(BUILD_DIR)/reports/integration_$corner.txt w]

# TIMING OF ONE CORNER
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_DIR)/smem_$corner.spef

# The port delays count from the clock pins here, since the tree is declared built only after the SDC.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# RESETS AND SCAN ENABLE
# The worst path from each pin, with the block's derates and driving cells. Both resets are bounded
# by a maximum delay of 1000 ps already. Scan enable gets a bound of 0, so that its slack is the time
# that it needs before the next edge, setup included.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay 0 -ignore_clock_latency -from [get_ports scan_en]
foreach port {rst_n ring_rst_n scan_en} {
  set worst [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] 0]
  if {$worst eq ""} { error "no path from $port" }
  puts $report [format "path %s %s %.1f %.1f %s" $port $corner [expr {[$worst data_arrival_time] * 1e12}] \
    [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
}

# CLOCK INSERTION DELAY
# The rising edge at every register's clock pin, midway between its early and late arrival, which is
# the point that the port budgets count from. Clock gates and the macros are left out, as they are
# from the budgets' mean.
foreach clock {clk ring_clk} {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq $::env(MACRO_NAME)} continue
    set vertex [lindex [$pin vertices] 0]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    lappend latencies [expr {($early + $late) / 2 * 1e12}]
  }
  if {![llength $latencies]} { error "no register of $clock" }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $report [format "insertion %s %s %.1f %.1f %.1f %d" $clock $corner $mean \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
}

close $report
