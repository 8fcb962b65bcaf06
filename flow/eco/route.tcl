# ECO stage 2: detailed route of eco_1_grt.odb, where only the touched nets lack wires; writes eco_2_route.odb and the router's violations

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] cell_guard.tcl]

load_design eco_1_grt.odb eco_0_base.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The flow's router settings. Antennas are cured by metal bridges alone,
# since a repeater would add a cell.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bridge_antennas -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The nets named by a DRT-1231 message (a pin without an access point).
proc eco_access_nets { message } {
  set nets {}
  foreach {all pin} [regexp -all -inline {No access point for (\S+?)\.(?:\s|$)} $message] {
    set cut [string last / $pin]
    set inst [$::block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if { $inst == "NULL" } {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return [lsort -unique $nets]
}

# DRT-1231 can stop the route on nets that were not touched: their wires
# are destroyed too and the route runs again ('signoff help closing', asap7).
set tries 0
while { [catch { detailed_route {*}$route_args } message] } {
  incr tries
  set nets [eco_access_nets $message]
  if { $tries > 3 || ![string match *1231* $message] || [llength $nets] == 0 } {
    utl::error FLW 308 "eco: detailed route failed: $message"
  }
  foreach net $nets {
    puts "eco: DRT-1231 on [$net getName]: its wires are destroyed and routed again"
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

eco_check_cells $::env(RESULTS_DIR)/eco_cells.txt route [string trim [exec cat $::env(RESULTS_DIR)/eco_sized.txt]]

set faults [check_wiring]
puts "eco: route: $faults wiring faults, [expr {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt] ? [llength [regexp -all -inline -line {^violation type} [exec cat $::env(REPORTS_DIR)/eco_route_drc.rpt]]] : 0}] router violations"
if { ![design_is_routed] } {
  utl::error FLW 309 "eco: nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/eco_2_route.odb
