# Verilog of a placed layout for the scan flush
# Environment: NETLIST_LEFS (technology LEF first), NETLIST_DEF and NETLIST_VERILOG, the file written.

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_VERILOG)
