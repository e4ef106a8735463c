# openroad -exit -no_init tests/scan/netlist.tcl with SCAN_DB and SCAN_NETLIST set
foreach name {SCAN_DB SCAN_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name not set"
    exit 1
  }
}
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST)"
