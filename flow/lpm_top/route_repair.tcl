# After detailed route of lpm_top: setup and hold repair on the extracted layout, the changed nets routed again

# The estimates before routing come within a few ps of the extraction, and
# the repairs on them leave some ends at zero: hold at FF on the scan and
# ingress inputs, setup on the lockup latches into the partitions. Those are
# repaired once more on the extraction, aiming at 5 ps of hold and setup.
set route_setup_margin 5.0
set route_hold_margin 5.0

# The extraction reaches the timer through a SPEF file, as in the final report.
proc route_extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
}

# Each instance's cell and place, and each pin's net, by name.
proc route_snapshot { } {
  set places [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set places $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets "$name/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return [list $places $nets]
}

# Signal nets that a change touched: a pin of theirs is new, on another net,
# or on a cell that was moved or changed.
proc route_changed_nets { snapshot } {
  lassign $snapshot places nets
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set moved [expr { ![dict exists $places $name] || [dict get $places $name] != $place }]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      set key "$name/[[$iterm getMTerm] getName]"
      if { $moved || ![dict exists $nets $key] || [dict get $nets $key] != [$net getName] } {
        dict set changed [$net getName] $net
      }
    }
  }
  return [dict values $changed]
}

# Parasitics of the routed layout, and the constraints read again on them
# for the mean clock arrival; reading the parasitics again gives the timer
# the drivers that the constraints set.
route_extract
set ::clock_tree_built 1
source $::env(LPM_TOP_SDC)
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [route_snapshot]
global_route -start_incremental
repair_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin -verbose
detailed_placement

# The wires of the changed nets go; the incremental global route and the
# detailed route give them new ones and leave the others as they are.
set changed [route_changed_nets $before]
foreach net $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 999 "route repair: [llength $changed] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args
