# Setup timing of a placed stage at SS with 5% OCV, from estimated parasitics: RESULTS_DIR/STAGE.odb to REPORT_DIR

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb 2_floorplan.sdc

# On-chip variation of 5% on every cell and wire, clock paths included
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

# The unit is the first level of a flattened instance name.
proc unit_of { pin } {
  if { [get_property $pin is_port] } {
    return "(port)"
  }
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] == "lpm_band" } {
    return "(partition)"
  }
  if { [regexp {^([A-Za-z0-9_]+)[./]} [get_full_name $cell] -> unit] } {
    return $unit
  }
  return "(top)"
}

proc path_cells { path_end } {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if { [lsearch -exact $cells $inst] < 0 } {
      lappend cells $inst
    }
  }
  return $cells
}

proc path_line { path_end } {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set cells [path_cells $path_end]
  return [format "%8.1f  %3d  %-14s %-14s %s -> %s" $slack [llength $cells] \
    [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Summary
set summary [open $report_dir/timing_summary.txt w]
puts $summary "stage $::env(STAGE), corner $::env(CORNER), derate late 1.05 early 0.95, placement parasitics"
foreach clock [all_clocks] {
  puts $summary [format "clock %s period %.3f" [get_name $clock] [get_property $clock period]]
}
set worst_paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
set worst [get_property [lindex $worst_paths 0] slack]
puts $summary [format "worst slack %.1f" $worst]
puts $summary [format "worst negative slack %.1f" [expr { min($worst, 0.0) }]]
puts $summary [format "total negative slack %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "failing endpoints [sta::endpoint_violation_count max]"
close $summary

# Worst paths, one per endpoint
set paths [open $report_dir/worst_paths.txt w]
puts $paths "   slack cells start unit     end unit       startpoint -> endpoint"
foreach path_end $worst_paths {
  puts $paths [path_line $path_end]
}
close $paths

# Worst slack and failing endpoints by start and end unit, over every endpoint
set units [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set key [list [unit_of [get_property $path_end startpoint]] [unit_of [get_property $path_end endpoint]]]
  set slack [get_property $path_end slack]
  if { ![dict exists $units $key] } {
    dict set units $key [list $slack 0 0.0 [path_line $path_end]]
  }
  lassign [dict get $units $key] worst failing total line
  if { $slack < 0 } {
    incr failing
    set total [expr { $total + $slack }]
  }
  if { $slack < $worst } {
    set worst $slack
    set line [path_line $path_end]
  }
  dict set units $key [list $worst $failing $total $line]
}
set by_unit [open $report_dir/slack_by_unit.txt w]
puts $by_unit "start unit     end unit        worst   failing        tns  worst path"
foreach key [lsort -real -index 1 [lmap {key value} $units { list $key [lindex $value 0] }]] {
  lassign [dict get $units [lindex $key 0]] worst failing total line
  lassign [lindex $key 0] start_unit end_unit
  puts $by_unit [format "%-14s %-14s %7.1f %9d %10.1f  %s" $start_unit $end_unit $worst $failing $total \
    [lrange $line 4 end]]
}
close $by_unit

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/worst_paths_full.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
