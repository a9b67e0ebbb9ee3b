# -----------------------------------------------------------------------------
# write_netlist.tcl
# Gate netlist of a database for the checks
# -----------------------------------------------------------------------------

if {![file readable $::env(DB)]} {
  puts "error: cannot read database $::env(DB)"
  exit 1
}
read_db $::env(DB)
write_verilog $::env(NETLIST_OUT)
