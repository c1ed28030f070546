# Database to DEF and netlist, for the tools that can't read it
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
if {[info exists ::env(NETLIST_FILE)]} {
  write_verilog $::env(NETLIST_FILE)
}
