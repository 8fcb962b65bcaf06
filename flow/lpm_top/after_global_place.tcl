# After global placement of lpm_top: the port registers go back to the placer, and logic leaves the channels

# port_registers.tcl held them as FIRM; no other register of the library is
# FIRM. The partitions are FIRM too, and their timing views are sequential.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$inst getPlacementStatus] == "FIRM" && [$master isSequential] && [$master getType] == "CORE" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 973 "$released port registers released to the placer"

source [file join [file dirname [info script]] keep_channels.tcl]
