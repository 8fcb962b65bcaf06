# Figures of a partition stage at each corner: setup and hold slack, clock insertion and skew, utilization; JSON and path reports out

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_report.tcl]
load_design $::env(LPM_STAGE_ODB) $::env(LPM_STAGE_SDC)

set report_dir $::env(LPM_REPORT_DIR)
set clock_name $::env(LPM_CLOCK)
file mkdir $report_dir
set_propagated_clock [all_clocks]

# Parasitics
# placement: estimates with clock wires on M5, as the tree was built;
# global_routing: estimates from the global routes; extracted: one SPEF a
# corner, read for that corner alone.
proc report_parasitics { kind } {
  switch $kind {
    placement {
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extracted {
      foreach scene $::env(CORNERS) {
        read_spef -corner $scene $::env(LPM_SPEF_[string toupper $scene])
      }
    }
    default {
      utl::error FLW 181 "unknown parasitics $kind"
    }
  }
}

proc report_area { } {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr { [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { ![string match FILLER* $name] && ![string match DECAP* $name] } {
      set cell_area [expr { $cell_area + $area }]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
  return [dict create cells $cells cell_area_um2 $cell_area macro_area_um2 $macro_area \
    core_area_um2 $core_area utilization [expr { ($cell_area + $macro_area) / $core_area }]]
}

# Hold buffers (named hold* by the repair) and SLVT cells among the cells
proc report_cell_kinds { } {
  set hold_count 0
  set hold_area 0.0
  set slvt_count 0
  set cell_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name] \
      || [string match TAPCELL* $name] } {
      continue
    }
    incr cell_count
    if { [string match *_SL $name] } {
      incr slvt_count
    }
    if { [string match hold* [$inst getName]] } {
      incr hold_count
      set hold_area [expr { $hold_area + [ord::dbu_to_microns [$master getWidth]] \
        * [ord::dbu_to_microns [$master getHeight]] }]
    }
  }
  return [dict create hold_buffers $hold_count hold_buffer_area_um2 $hold_area \
    slvt_cells $slvt_count slvt_share [expr { double($slvt_count) / $cell_count }]]
}

# Spread of the clock gates' branches: the mean late arrival of the flops
# behind each gate, and of the ungated flops.
proc report_gate_branches { scene flops clock_name report_file } {
  set branches [clock_report_by_gate $scene $flops $clock_name]
  set means {}
  set channel [open $report_file w]
  dict for {gate figures} $branches {
    lassign $figures count mean
    lappend means $mean
    puts $channel [format "%-50s %5d flops, mean %.1f ps" $gate $count $mean]
  }
  close $channel
  return [dict create branches [dict size $branches] \
    branch_mean_min_ps [tcl::mathfunc::min {*}$means] \
    branch_mean_max_ps [tcl::mathfunc::max {*}$means]]
}

proc report_slack { scene } {
  return [dict create \
    setup_wns_ps [worst_slack -max -scene $scene] \
    setup_tns_ps [total_negative_slack -max -scene $scene] \
    hold_wns_ps [worst_slack -min -scene $scene] \
    hold_tns_ps [total_negative_slack -min -scene $scene]]
}

# Clock figures of one scene: late arrival at the flops and the SRAM clock
# pins, and the flops' skew, as the arrivals stand (derated or not).
proc report_clock { scene flops macros clock_name } {
  lassign [clock_report_spread $scene $flops $clock_name 1] flop_count flop_min flop_mean flop_max
  lassign [clock_report_spread $scene $macros $clock_name 1] macro_count macro_min macro_mean macro_max
  set all_min [expr { $macro_count > 0 ? min($flop_min, $macro_min) : $flop_min }]
  set all_max [expr { $macro_count > 0 ? max($flop_max, $macro_max) : $flop_max }]
  return [dict create \
    flops $flop_count flop_min_ps $flop_min flop_mean_ps $flop_mean flop_max_ps $flop_max \
    flop_skew_ps [expr { $flop_max - $flop_min }] \
    srams $macro_count sram_min_ps $macro_min sram_mean_ps $macro_mean sram_max_ps $macro_max \
    skew_with_srams_ps [expr { $all_max - $all_min }]]
}

proc report_json_value { value } {
  if { [string is double -strict $value] } {
    return [format %.2f $value]
  }
  if { [llength $value] > 1 && [llength $value] % 2 == 0 } {
    return [report_json_object $value]
  }
  return "\"$value\""
}

proc report_json_object { items } {
  set fields {}
  dict for {key value} $items {
    lappend fields "\"$key\": [report_json_value $value]"
  }
  return "\{[join $fields {, }]\}"
}

report_parasitics $::env(LPM_PARASITICS)

# Constraints
# The stage's constraints keep the port budgets' reference pin as chosen when
# the tree was built. Sign-off reads the committed constraints afresh on the
# layout, so they are read again here, with their parasitics in place.
set ::clock_tree_built 1
source $::env(LPM_BAND_SDC)

lassign [clock_report_sinks $clock_name] flops macros
set figures [dict create stage $::env(LPM_STAGE_ODB)]
dict set figures area [report_area]
dict set figures cells [report_cell_kinds]
foreach scene $::env(CORNERS) {
  dict set figures slack_$scene [report_slack $scene]
  dict set figures clock_derated_$scene [report_clock $scene $flops $macros $clock_name]
}

# Paths with the constraints' derates
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/hold_paths.rpt
report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/clock_skew.rpt

# Nominal insertion
# The plan's insertion is the nominal arrival with propagated clocks, so the
# derates are set to 1 for the clock figures that follow.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach scene $::env(CORNERS) {
  dict set figures clock_nominal_$scene [report_clock $scene $flops $macros $clock_name]
}
dict set figures gate_branches_nominal_[lindex $::env(CORNERS) 0] \
  [report_gate_branches [lindex $::env(CORNERS) 0] $flops $clock_name $report_dir/gate_branches.txt]
set channel [open $report_dir/clock_extremes.txt w]
lassign [clock_report_extremes [lindex $::env(CORNERS) 0] $flops $clock_name 10] earliest latest
puts $channel "earliest flops (nominal, [lindex $::env(CORNERS) 0]): $earliest"
puts $channel "latest flops (nominal, [lindex $::env(CORNERS) 0]): $latest"
foreach pin $macros {
  puts $channel "sram [get_full_name $pin]: [clock_report_arrival [lindex $::env(CORNERS) 0] $pin $clock_name]"
}
close $channel

# Shift mode
# Hold of the paths that func holds off by case analysis (from scan_en),
# under the shift constraints, as sign-off times them.
unset_case_analysis [get_ports scan_en]
source $::env(LPM_BAND_SHIFT_SDC)
foreach scene $::env(CORNERS) {
  dict set figures shift_hold_$scene [dict create \
    hold_wns_ps [worst_slack -min -scene $scene] \
    hold_tns_ps [total_negative_slack -min -scene $scene]]
}
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/shift_hold_paths.rpt

set channel [open $report_dir/figures.json w]
puts $channel [report_json_object $figures]
close $channel

set slow [lindex $::env(CORNERS) 0]
set hold_worst [tcl::mathfunc::min {*}[lmap scene $::env(CORNERS) { dict get $figures slack_$scene hold_wns_ps }]]
set shift_worst [tcl::mathfunc::min {*}[lmap scene $::env(CORNERS) { dict get $figures shift_hold_$scene hold_wns_ps }]]
utl::info FLW 182 [format "stage %s: setup %.1f ps at %s, hold %.1f ps, shift hold %.1f ps; nominal insertion %.1f ps, flop skew %.1f ps" \
  $::env(LPM_STAGE_ODB) [dict get $figures slack_$slow setup_wns_ps] $slow $hold_worst $shift_worst \
  [dict get $figures clock_nominal_$slow flop_mean_ps] [dict get $figures clock_nominal_$slow flop_skew_ps]]
