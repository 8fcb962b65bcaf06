# Worst setup and hold slack of the paths through given pins, at one corner in one mode, into FLAT_OUT

source [file join [file dirname [info script]] flat_design.tcl]

set out_file [flat_setting FLAT_OUT]
file delete $out_file
flat_load
flat_constrain [flat_setting FLAT_SDC]

set out [open $out_file w]
puts $out "# [flat_setting FLAT_MODE] at [flat_setting FLAT_CORNER] ([flat_setting FLAT_NETLISTS])"
foreach name [split [flat_setting FLAT_THROUGH]] {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    flat_fail "no pin $name"
  }
  foreach side { max min } {
    set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    if { [llength $ends] == 0 } {
      flat_fail "no $side path through $name"
    }
    set end [lindex $ends 0]
    puts $out [format "%s %s %.1f ps %s -> %s" $name [expr { $side eq "max" ? "setup" : "hold" }] \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}
close $out
puts "flat through slack: written to $out_file"
