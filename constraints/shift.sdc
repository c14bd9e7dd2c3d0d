# CLOCKS
# Both clocks shift at 100 MHz from one source, so the crossings are timed like any other path.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Scan shifting is on for the whole mode.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
