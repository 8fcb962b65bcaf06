# Test driver: reads one change description (argument) with the ECO change reader and prints its steps, or the refusal with exit 1
source [file join [file dirname [info script]] .. .. flow eco change_reader.tcl]
if { [catch { eco_change::parse [lindex $argv 0] } result] } {
  puts "refused: $result"
  exit 1
}
puts "metal_only [dict get $result metal_only]"
foreach step [dict get $result steps] {
  puts "step $step"
}
