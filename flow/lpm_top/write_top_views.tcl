# Views of the routed top in a session with one corner and one mode loaded: its Liberty timing model, its abstract LEF where asked, and the clock insertion that the model carries
# Inputs (environment): CORNERS (one scene), RESULTS_DIR (6_final.odb), LPM_VIEW_SDC, LPM_VIEW_SPEF,
# LPM_VIEW_BAND_LIB (the partitions' view at this corner), LPM_VIEW_LIBRARY.
# Outputs: LPM_VIEW_LIB, LPM_VIEW_REPORT, and where LPM_VIEW_LEF is set that LEF and
# LPM_VIEW_SUPPLY, the supply straps on LPM_VIEW_SUPPLY_LAYERS.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_figures.tcl]

# One corner only: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses in the chip.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 955 "top views: load one corner, not $::env(CORNERS)"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(LPM_VIEW_SPEF)

# The constraints have no set_driving_cell and no set_load, which the model
# would count into every arc, and take their port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(LPM_VIEW_SDC)
set_propagated_clock [all_clocks]

# The top's constraints loop over the scenes with a variable of that name.
set scene $::env(CORNERS)

# The model takes the clock's source latency in, which belongs to the chip.
set_clock_latency -source 0 [all_clocks]

# The {index values} of the rise table of one clock tree path (max or min)
# of a clock pin in the written model, or {} where the model has none.
proc top_view_tree_path { lib_file kind clock_pin } {
  if { [catch { band_tree_table $lib_file $kind $clock_pin } table] } {
    return {}
  }
  return $table
}

proc top_view_values { table } {
  if { [llength $table] != 2 } {
    return "none"
  }
  return [join [lmap value [lindex $table 1] { string trim $value }] " "]
}

# One line a supply strap on the layers named: net, layer and the
# rectangle in um. The abstract's supply pins take their shapes from it.
proc top_view_supply { file_name layers } {
  set channel [open $file_name w]
  set count 0
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    if { $net == "NULL" } {
      utl::error FLW 956 "top views: no supply net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if { [lsearch -exact $layers $layer] < 0 } {
          continue
        }
        puts $channel [format "%s %s %.3f %.3f %.3f %.3f" $net_name $layer \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        incr count
      }
    }
  }
  close $channel
  if { $count == 0 } {
    utl::error FLW 957 "top views: no supply strap on $layers"
  }
}

write_timing_model -scene $scene -library_name $::env(LPM_VIEW_LIBRARY) $::env(LPM_VIEW_LIB)
if { [env_var_exists_and_non_empty LPM_VIEW_LEF] } {
  write_abstract_lef -bloat_occupied_layers $::env(LPM_VIEW_LEF)
  top_view_supply $::env(LPM_VIEW_SUPPLY) $::env(LPM_VIEW_SUPPLY_LAYERS)
}

# Insertion
# The top's flops and the partition clock pins in this session, derated as
# the constraints say, then nominal, as the model's clock tree paths are.
# The partitions' flops are placed by their view at this corner, whose tree
# paths are nominal too, at the slew that reaches each pin. The model's
# paths at the lowest slew read the latest and the earliest of the top's
# flops, the lockup latches and the partitions' flops.
proc top_view_class { scene pins clock_name } {
  lassign [clock_report_spread $scene $pins $clock_name 1] count late_min late_mean late_max
  lassign [clock_report_spread $scene $pins $clock_name 0] count early_min early_mean early_max
  return [format "%d, early min %.1f mean %.1f, late mean %.1f max %.1f ps" \
    $count $early_min $early_mean $late_mean $late_max]
}

# {early_min late_max} of the partitions' flops by their view.
proc top_view_band_flops { scene pins clock_name lib_file } {
  set late [band_arrivals $scene $pins $clock_name [band_tree_table $lib_file max $clock_name] 1.0]
  set early {}
  set min_table [band_tree_table $lib_file min $clock_name]
  foreach pin $pins {
    set arrival [clock_report_arrival $scene $pin $clock_name]
    set slew [clock_pin_slew $scene $pin]
    lappend early [expr { [lindex $arrival 0] + [band_table_at $min_table $slew] }]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}[dict_values $late flops_ps]]]
}

# {early_min late_max} of some clock pins.
proc top_view_bounds { scene pins clock_name } {
  lassign [clock_report_spread $scene $pins $clock_name 0] count early_min early_mean early_max
  lassign [clock_report_spread $scene $pins $clock_name 1] count late_min late_mean late_max
  return [list $early_min $late_max]
}

set clock_name clk_core
lassign [clock_report_sinks $clock_name] flops band_pins
set latches [all_registers -clock [get_clocks $clock_name] -level_sensitive -clock_pins]
set lines [list [format "view %s, corner %s" [file tail $::env(LPM_VIEW_LIB)] $scene]]
lappend lines "derated as the constraints say"
lappend lines "  top flops [top_view_class $scene $flops $clock_name]"
lappend lines "  partition pins [top_view_class $scene $band_pins $clock_name]"
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lappend lines "nominal"
lappend lines "  top flops [top_view_class $scene $flops $clock_name]"
lappend lines "  lockup latches [top_view_class $scene $latches $clock_name]"
lappend lines "  partition pins [top_view_class $scene $band_pins $clock_name]"
set band_bounds [top_view_band_flops $scene $band_pins $clock_name $::env(LPM_VIEW_BAND_LIB)]
lappend lines [format "  partition flops by their view, early min %.1f, late max %.1f ps" {*}$band_bounds]
set bounds [list $band_bounds [top_view_bounds $scene $flops $clock_name] \
  [top_view_bounds $scene $latches $clock_name]]
set earliest [tcl::mathfunc::min {*}[lmap pair $bounds { lindex $pair 0 }]]
set latest [tcl::mathfunc::max {*}[lmap pair $bounds { lindex $pair 1 }]]
lappend lines [format "  all sinks, earliest %.1f, latest %.1f ps" $earliest $latest]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach kind {max min} {
    set table [top_view_tree_path $::env(LPM_VIEW_LIB) $kind $clock]
    lappend lines "model ${kind}_clock_tree_path $clock: [top_view_values $table]"
  }
}
set channel [open $::env(LPM_VIEW_REPORT) w]
puts $channel [join $lines "\n"]
close $channel

# The model must carry the insertion: at the lowest slew its clk_core tree
# paths are the latest and the earliest nominal arrival at the sinks.
foreach {kind measured} [list max $latest min $earliest] {
  set table [top_view_tree_path $::env(LPM_VIEW_LIB) $kind $clock_name]
  if { [llength $table] != 2 } {
    utl::error FLW 958 "top views: [file tail $::env(LPM_VIEW_LIB)] has no ${kind}_clock_tree_path on $clock_name"
  }
  set modelled [lindex $table 1 0]
  if { abs($modelled - $measured) > 1.0 } {
    utl::error FLW 959 [format "top views: %s_clock_tree_path %.1f ps in the model, %.1f ps at the sinks" \
      $kind $modelled $measured]
  }
}
