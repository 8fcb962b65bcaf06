# Clock arrival at every flop, SRAM clock pin and partition clock port of both levels, nominal and derated, into FLAT_OUT

source [file join [file dirname [info script]] flat_design.tcl]

set start [clock seconds]
set top [flat_setting FLAT_TOP]
set clock_name [flat_setting FLAT_CLOCK]
set out_file [flat_setting FLAT_OUT]
file delete $out_file

set instances [flat_load]
set unannotated [flat_unannotated_nets]
if { $unannotated > 0 } {
  flat_fail "$unannotated loaded nets have no parasitics"
}
flat_constrain [flat_setting FLAT_SDC]

# The late arrival of the rising clock edge at a pin, or "" where the clock
# does not reach it.
proc late_arrival { pin clock_name } {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if { $at < 0 } {
    return ""
  }
  set rest [string range $text [expr { $at + [string length $head] }] end]
  if { [scan $rest %f:%f early late] != 2 } {
    return ""
  }
  return $late
}

proc is_clock_gate { cell } {
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if { [sta::is_clock $out] } {
      return 1
    }
  }
  return 0
}

proc is_macro { cell } {
  return [expr { [get_property $cell is_memory] || [get_property $cell is_macro] }]
}

# Sinks of the clock as {class pin}: flops, and SRAM clock pins by cell and
# pin. Clock gates pass the clock on and are no sinks. The register file's
# write clock is no register clock in its Liberty view, so the SRAMs' pins
# are taken from every macro input that the clock reaches.
proc clock_sinks { clock_name } {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { ![is_macro $cell] && ![is_clock_gate $cell] } {
      lappend sinks [list flop $pin]
    }
  }
  foreach cell [get_cells -hierarchical *] {
    if { ![is_macro $cell] } {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [sta::is_clock $pin] } {
        set class "sram [get_property $cell ref_name]/[get_property $pin lib_pin_name]"
        lappend sinks [list $class $pin]
      }
    }
  }
  return $sinks
}

# A partition's clock port is a hierarchical pin, where the timer keeps no
# arrival. It is measured at the cell inputs on the port's net inside the
# partition, the first clock buffer.
proc port_sinks { instances clock_name } {
  set names $instances
  if { [llength $names] == 0 } {
    set names [list ""]
  }
  set sinks {}
  foreach name $names {
    set net_name [expr { $name eq "" ? $clock_name : "$name/$clock_name" }]
    set net [get_nets -quiet $net_name]
    if { [llength $net] != 1 } {
      flat_fail "no clock net $net_name"
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if { ![get_property $pin is_hierarchical] } {
        lappend sinks [list port $pin]
      }
    }
  }
  return $sinks
}

# {class level pin arrival} of each sink that the clock reaches.
proc measure { sinks clock_name instances top } {
  set rows {}
  foreach sink $sinks {
    lassign $sink class pin
    set name [get_full_name $pin]
    set late [late_arrival $pin $clock_name]
    if { $late ne "" } {
      lappend rows [list $class [flat_level $name $instances $top] $name $late]
    }
  }
  return $rows
}

set sinks [concat [clock_sinks $clock_name] [port_sinks $instances $clock_name]]
if { [llength $sinks] == 0 } {
  flat_fail "$clock_name reaches no register"
}

# Derated arrivals first, with the constraints' on-chip variation, then the
# nominal ones that the insertion limit is judged on.
set derated [measure $sinks $clock_name $instances $top]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [measure $sinks $clock_name $instances $top]
if { [llength $nominal] != [llength $derated] } {
  flat_fail "the clock reaches [llength $nominal] sinks nominal and [llength $derated] derated"
}

set channel [open $out_file.partial w]
puts $channel "# design $top, clock $clock_name, corner [flat_setting FLAT_CORNER], [llength $sinks] sinks, [llength $nominal] reached"
puts $channel [join {class level pin nominal_ps derated_ps} "\t"]
foreach row $nominal other $derated {
  lassign $row class level name nominal_late
  puts $channel [join [list $class $level $name [format %.2f $nominal_late] \
    [format %.2f [lindex $other 3]]] "\t"]
}
close $channel
file rename -force $out_file.partial $out_file
puts "flat clock: [llength $nominal] of [llength $sinks] sinks reached in [expr { [clock seconds] - $start }] s"
