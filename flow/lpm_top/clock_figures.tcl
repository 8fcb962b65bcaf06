# Clock figures of the top across both levels: arrival at the partition clock pins, the partitions' flops by their views, and the top's flops

source [file join [file dirname [info script]] .. common clock_report.tcl]

# The cell_rise table {index values} of one clock tree path (max or min) of
# the partition's clock pin in a Liberty view.
proc band_tree_table { lib_file kind clock_pin } {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set pin_at [string first "pin(\"$clock_pin\")" $text]
  if { $pin_at < 0 } {
    utl::error FLW 981 "no pin $clock_pin in $lib_file"
  }
  set kind_at [string first "timing_type : ${kind}_clock_tree_path" $text $pin_at]
  if { $kind_at < 0 } {
    utl::error FLW 982 "no ${kind}_clock_tree_path on $clock_pin in $lib_file"
  }
  set rest [string range $text $kind_at end]
  if { ![regexp {cell_rise\((\w+)\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"} $rest -> template values] } {
    utl::error FLW 983 "no rise table in ${kind}_clock_tree_path of $lib_file"
  }
  set template_at [string first "lu_table_template($template)" $text]
  set template_text [string range $text $template_at [expr { $template_at + 400 }]]
  if { ![regexp {index_1\s*\(\s*\"([^\"]*)\"} $template_text -> index] } {
    utl::error FLW 984 "no index of $template in $lib_file"
  }
  return [list [split $index ,] [split $values ,]]
}

# Linear interpolation in a one-dimensional table, held at its ends.
proc band_table_at { table x } {
  lassign $table index values
  if { $x <= [lindex $index 0] } {
    return [lindex $values 0]
  }
  for { set i 1 } { $i < [llength $index] } { incr i } {
    set x1 [lindex $index $i]
    if { $x <= $x1 } {
      set x0 [lindex $index [expr { $i - 1 }]]
      set y0 [lindex $values [expr { $i - 1 }]]
      set y1 [lindex $values $i]
      return [expr { $y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0) }]
    }
  }
  return [lindex $values end]
}

# Late rising slew at a pin in a scene, from the timer's report
# (pin ^ early:late v early:late).
proc clock_pin_slew { scene pin } {
  with_output_to_variable text [list report_slews -scene $scene -digits 4 $pin]
  if { ![regexp {\^ (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    utl::error FLW 989 "no slew at [get_full_name $pin]"
  }
  return $late
}

# Per partition pin, as a dict: the late arrival at the pin, its slew, and
# the arrival at the partition's flops that the view gives. The view's table
# is the derated late arrival inside the partition at that slew; its derate
# is taken out when the arrivals at hand are nominal.
proc band_arrivals { scene pins clock_name table view_derate } {
  set found {}
  foreach pin $pins {
    set arrival [clock_report_arrival $scene $pin $clock_name]
    if { [llength $arrival] != 2 } {
      continue
    }
    set late [lindex $arrival 1]
    set slew [clock_pin_slew $scene $pin]
    set inside [expr { [band_table_at $table $slew] / $view_derate }]
    dict set found [get_full_name $pin] [dict create pin_ps $late slew_ps $slew \
      inside_ps $inside flops_ps [expr { $late + $inside }]]
  }
  return $found
}

proc dict_values { items key } {
  set values {}
  dict for {name figures} $items {
    lappend values [dict get $figures $key]
  }
  return $values
}

# Figures of one scene across both levels. Top flops are the top's own
# edge-triggered registers; the lockup latches and clock gates are left out.
# inside_spread is {below above} the partition's flop mean, from the
# partition's own report, to bound the whole domain.
proc clock_levels { scene flops band_pins clock_name table view_derate inside_spread } {
  set bands [band_arrivals $scene $band_pins $clock_name $table $view_derate]
  set pin_values [dict_values $bands pin_ps]
  set band_flop_values [dict_values $bands flops_ps]
  lassign [clock_report_spread $scene $flops $clock_name 1] count top_min top_mean top_max
  set band_mean [clock_report_mean $band_flop_values]
  lassign $inside_spread below above
  set domain_min [expr { min($top_min, [tcl::mathfunc::min {*}$band_flop_values] - $below) }]
  set domain_max [expr { max($top_max, [tcl::mathfunc::max {*}$band_flop_values] + $above) }]
  return [dict create \
    band_pin_min_ps [tcl::mathfunc::min {*}$pin_values] \
    band_pin_max_ps [tcl::mathfunc::max {*}$pin_values] \
    band_pin_spread_ps [expr { [tcl::mathfunc::max {*}$pin_values] - [tcl::mathfunc::min {*}$pin_values] }] \
    band_flop_mean_ps $band_mean \
    band_flop_max_ps [expr { [tcl::mathfunc::max {*}$band_flop_values] + $above }] \
    top_flops $count top_flop_min_ps $top_min top_flop_mean_ps $top_mean top_flop_max_ps $top_max \
    top_against_band_ps [expr { $top_mean - $band_mean }] \
    insertion_max_ps $domain_max \
    domain_skew_ps [expr { $domain_max - $domain_min }] \
    bands $bands]
}

# One line a partition pin and a summary, for the stage's report folder.
proc clock_levels_write { figures file_name title } {
  set channel [open $file_name w]
  puts $channel $title
  puts $channel [format "%-22s %9s %9s %9s %9s" pin "pin ps" "slew ps" "inside" "flops ps"]
  dict for {name band} [dict get $figures bands] {
    puts $channel [format "%-22s %9.1f %9.1f %9.1f %9.1f" $name [dict get $band pin_ps] \
      [dict get $band slew_ps] [dict get $band inside_ps] [dict get $band flops_ps]]
  }
  foreach key {band_pin_min_ps band_pin_max_ps band_pin_spread_ps band_flop_mean_ps band_flop_max_ps
    top_flops top_flop_min_ps top_flop_mean_ps top_flop_max_ps top_against_band_ps insertion_max_ps
    domain_skew_ps} {
    puts $channel [format "%-22s %9.1f" $key [dict get $figures $key]]
  }
  close $channel
}
