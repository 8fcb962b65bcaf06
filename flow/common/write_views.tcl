# Abstract views of a routed partition in a session with one corner loaded: its Liberty timing model and LEF, and the insertion that the model carries

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_report.tcl]

# One corner only: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 191 "views: load one corner, not $::env(CORNERS)"
}
set scene $::env(CORNERS)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(LPM_VIEW_SPEF)

# The constraints have no set_driving_cell, which the model would count into
# every arc, and take their port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(LPM_VIEWS_SDC)
set_propagated_clock [all_clocks]

# The model takes the clock's source latency in, which belongs to the top.
set_clock_latency -source 0 [all_clocks]

proc views_tree_paths { lib_file } {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set found {}
  foreach kind {max_clock_tree_path min_clock_tree_path} {
    set at [string first "timing_type : $kind" $text]
    if { $at < 0 } {
      set at [string first "timing_type : \"$kind\"" $text]
    }
    if { $at < 0 } {
      dict set found $kind {}
      continue
    }
    set rest [string range $text $at end]
    if { [regexp {values\s*\(\s*\"([^\"]*)\"} $rest -> values] } {
      dict set found $kind [string map {, { }} $values]
    } else {
      dict set found $kind {}
    }
  }
  return $found
}

set clock_name [get_name [lindex [all_clocks] 0]]
write_timing_model -scene $scene -library_name $::env(LPM_VIEW_LIBRARY) $::env(LPM_VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $::env(LPM_VIEW_LEF)

# Insertion: the flops' late arrival in this session, derated as the
# constraints say, against the clock tree paths of the model.
lassign [clock_report_sinks $clock_name] flops macros
lassign [clock_report_spread $scene $flops $clock_name 1] count late_min late_mean late_max
lassign [clock_report_spread $scene $flops $clock_name 0] count early_min early_mean early_max
set tree_paths [views_tree_paths $::env(LPM_VIEW_LIB)]
set channel [open $::env(LPM_VIEW_REPORT) w]
puts $channel [format "view %s, corner %s" [file tail $::env(LPM_VIEW_LIB)] $scene]
puts $channel [format "flops %d, late arrival min %.1f mean %.1f max %.1f ps" \
  $count $late_min $late_mean $late_max]
puts $channel [format "flops %d, early arrival min %.1f mean %.1f max %.1f ps" \
  $count $early_min $early_mean $early_max]
dict for {kind values} $tree_paths {
  puts $channel "model $kind: $values"
}
close $channel
