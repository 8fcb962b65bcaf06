# After global placement of lpm_top: the port registers go back to the placer, and logic leaves the channels

# port_registers.tcl held the port registers and their own input logic as
# FIRM. The partitions and the spare cells are FIRM too, and stay so.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  if { [$inst getPlacementStatus] == "FIRM" && [[$inst getMaster] getType] == "CORE" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 973 "$released held cells released to the placer"

source [file join [file dirname [info script]] keep_channels.tcl]
