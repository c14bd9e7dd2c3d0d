if {![file exists $::env(SCAN_DB)]} {
  puts "SCAN FAIL $::env(SCAN_DB) does not exist"
  exit 1
}
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
