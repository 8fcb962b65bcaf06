# Flat timing of one mode at one corner: slack of both levels and the worst cross-level paths, into FLAT_OUT

source [file join [file dirname [info script]] flat_design.tcl]

set start [clock seconds]
set top [flat_setting FLAT_TOP]
set out_file [flat_setting FLAT_OUT]
set path_count [flat_setting FLAT_PATHS]
file delete $out_file

set instances [flat_load]
set unannotated [flat_unannotated_nets]
flat_constrain [flat_setting FLAT_SDC]

# The ports that cross between the levels: the partition instances' pins, or
# the partition's own ports where it is timed alone.
proc boundary_queries { instances } {
  if { [llength $instances] > 0 } {
    set pins {}
    foreach name $instances {
      lappend pins {*}[get_pins $name/*]
    }
    return [list [list -through $pins]]
  }
  set inputs {}
  foreach port [all_inputs] {
    if { ![sta::is_clock [sta::get_port_pin $port]] } {
      lappend inputs $port
    }
  }
  return [list [list -from $inputs] [list -to [all_outputs]]]
}

# The worst paths whose launch and capture lie in different levels, as
# {slack launch_level capture_level startpoint endpoint}.
proc cross_level_paths { queries side count instances top } {
  set found {}
  foreach query $queries {
    set ends [find_timing_paths {*}$query -path_delay $side -sort_by_slack \
      -group_path_count [expr { 20 * $count }] -endpoint_path_count 1]
    foreach end $ends {
      set start_name [get_full_name [get_property $end startpoint]]
      set end_name [get_full_name [get_property $end endpoint]]
      set launch [flat_level $start_name $instances $top]
      set capture [flat_level $end_name $instances $top]
      if { $launch ne $capture } {
        lappend found [list [get_property $end slack] $launch $capture $start_name $end_name]
      }
    }
  }
  set found [lsort -unique -index 4 $found]
  return [lrange [lsort -real -index 0 $found] 0 [expr { $count - 1 }]]
}

# The worst path of a check over the whole design, in the same form.
proc worst_path { side instances top } {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return {}
  }
  set end [lindex $ends 0]
  set start_name [get_full_name [get_property $end startpoint]]
  set end_name [get_full_name [get_property $end endpoint]]
  return [list [get_property $end slack] [flat_level $start_name $instances $top] \
    [flat_level $end_name $instances $top] $start_name $end_name]
}

# Every endpoint with negative slack, worst path each, in the same form
proc failing_paths { side instances top } {
  set found {}
  set ends [find_timing_paths -path_delay $side -sort_by_slack -slack_max 0.0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set start_name [get_full_name [get_property $end startpoint]]
    set end_name [get_full_name [get_property $end endpoint]]
    lappend found [list [get_property $end slack] [flat_level $start_name $instances $top] \
      [flat_level $end_name $instances $top] $start_name $end_name]
  }
  return $found
}

# Register clock pins that no clock reaches; their paths are not timed.
proc unclocked_registers { } {
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival $pin]
    if { ![regexp {[rf] -?[0-9.]+:} $text] } {
      incr count
    }
  }
  return $count
}

proc format_ps { value } {
  if { abs($value) > 1e20 } {
    return none
  }
  return [format %.2f $value]
}

set figures [list \
  design $top \
  mode [flat_setting FLAT_MODE] \
  corner [flat_setting FLAT_CORNER] \
  partitions [llength $instances] \
  unannotated_nets $unannotated \
  unclocked_registers [unclocked_registers] \
  setup_wns_ps [format_ps [worst_slack -max]] \
  setup_tns_ps [format_ps [total_negative_slack -max]] \
  setup_failing_endpoints [sta::endpoint_violation_count max] \
  hold_wns_ps [format_ps [worst_slack -min]] \
  hold_tns_ps [format_ps [total_negative_slack -min]] \
  hold_failing_endpoints [sta::endpoint_violation_count min]]

# One line of the session file: kind (worst or path), check, then the path.
proc path_line { kind side path } {
  lassign $path slack launch capture start_name end_name
  set check [expr { $side eq "max" ? "setup" : "hold" }]
  return [join [list $kind $check [format_ps $slack] $launch $capture $start_name $end_name] "\t"]
}

set queries [boundary_queries $instances]
set paths {}
foreach side {max min} {
  set path [worst_path $side $instances $top]
  if { [llength $path] > 0 } {
    lappend paths [path_line worst $side $path]
  }
  foreach path [cross_level_paths $queries $side $path_count $instances $top] {
    lappend paths [path_line path $side $path]
  }
  foreach path [failing_paths $side $instances $top] {
    lappend paths [path_line failing $side $path]
  }
}

# Written last, so that a session that stops early leaves no file.
set channel [open $out_file.partial w]
foreach {name value} $figures {
  puts $channel "$name\t$value"
}
foreach line $paths {
  puts $channel $line
}
puts $channel "seconds\t[expr { [clock seconds] - $start }]"
close $channel
file rename -force $out_file.partial $out_file
puts "flat timing [flat_setting FLAT_MODE] [flat_setting FLAT_CORNER]: setup [dict get $figures setup_wns_ps] ps, hold [dict get $figures hold_wns_ps] ps, $unannotated unannotated nets"
if { $unannotated > 0 } {
  flat_fail "$unannotated loaded nets have no parasitics"
}
