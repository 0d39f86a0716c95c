# Netlist of a stitched database for the scan shift simulation
# usage: DATABASE=X.odb NETLIST=Y.v openroad -exit -no_init scripts/scan_shift_sim.tcl

foreach name {DATABASE NETLIST} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
