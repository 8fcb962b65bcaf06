# Verilog of a placed partition for the equivalence check, without the scan outputs that layout drives
# Run by laypnr. Environment: EQUIV_LEFS (technology LEF first), EQUIV_DEF,
# EQUIV_REMOVE_PORTS (may be empty) and EQUIV_NETLIST, the file written.

foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_def $::env(EQUIV_DEF)

# Scan outputs
# The stitch drives them from the chain, while the RTL ties them low, so this
# copy of the netlist drops the ports. The chain's last net stays as a wire.
set block [ord::get_db_block]
foreach port $::env(EQUIV_REMOVE_PORTS) {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error EQV 1 "no port $port in $::env(EQUIV_DEF)"
  }
  $bterm disconnect
  odb::dbBTerm_destroy $bterm
}

write_verilog $::env(EQUIV_NETLIST)
