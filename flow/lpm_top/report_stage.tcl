# Figures of a top stage at each corner: setup and hold slack in func and shift, the clock across both levels, hold buffers and SLVT; JSON and path reports out

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_figures.tcl]
load_design $::env(LPM_STAGE_ODB) $::env(LPM_STAGE_SDC)

set report_dir $::env(LPM_REPORT_DIR)
set clock_name clk_core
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
      utl::error FLW 985 "unknown parasitics $kind"
    }
  }
}

# Hold buffers (named hold* by the repair) and SLVT cells among the cells
proc report_cell_kinds { } {
  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  set slvt_count 0
  set cell_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name] \
      || [string match TAPCELL* $name] } {
      continue
    }
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    incr cell_count
    set cell_area [expr { $cell_area + $area }]
    if { [string match *_SL $name] } {
      incr slvt_count
    }
    if { [string match hold* [$inst getName]] } {
      incr hold_count
      set hold_area [expr { $hold_area + $area }]
    }
  }
  return [dict create cells $cell_count cell_area_um2 $cell_area \
    hold_buffers $hold_count hold_buffer_area_um2 $hold_area \
    hold_buffer_area_share [expr { $hold_area / $cell_area }] \
    slvt_cells $slvt_count slvt_share [expr { double($slvt_count) / $cell_count }]]
}

proc report_slack { scene } {
  return [dict create \
    setup_wns_ps [worst_slack -max -scene $scene] \
    setup_tns_ps [total_negative_slack -max -scene $scene] \
    hold_wns_ps [worst_slack -min -scene $scene] \
    hold_tns_ps [total_negative_slack -min -scene $scene]]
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

# The partition's own spread of flop and SRAM clock arrivals about the
# flops' mean, nominal at SS, from its final report: {below above}. The
# report is one line of JSON whose objects hold numbers only.
proc band_inside_spread { figures_file } {
  set channel [open $figures_file r]
  set text [read $channel]
  close $channel
  if { ![regexp {"clock_nominal_slow": \{([^\}]*)\}} $text -> fields] } {
    utl::error FLW 988 "no nominal slow clock figures in $figures_file"
  }
  set clock {}
  foreach {match key value} [regexp -all -inline {"(\w+)": (-?[0-9.]+)} $fields] {
    dict set clock $key $value
  }
  set mean [dict get $clock flop_mean_ps]
  set low [expr { min([dict get $clock flop_min_ps], [dict get $clock sram_min_ps]) }]
  set high [expr { max([dict get $clock flop_max_ps], [dict get $clock sram_max_ps]) }]
  return [list [expr { $mean - $low }] [expr { $high - $mean }]]
}

# Constraints
# The stage's constraints keep the port budgets' reference pin as chosen when
# the tree was built. Sign-off reads the committed constraints afresh on the
# layout, so they are read again here, once the parasitics are in place for
# the mean clock arrival. The timer then leaves out the driving cells that
# they set until the parasitics are read once more.
report_parasitics $::env(LPM_PARASITICS)
set ::clock_tree_built 1
source $::env(LPM_TOP_SDC)
report_parasitics $::env(LPM_PARASITICS)

set figures [dict create stage $::env(LPM_STAGE_ODB)]
dict set figures cells [report_cell_kinds]
foreach scene $::env(CORNERS) {
  dict set figures slack_$scene [report_slack $scene]
}

# Paths with the constraints' derates
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $report_dir/electrical.rpt

# Clock across both levels, nominal
# The plan's insertion is the nominal arrival with propagated clocks, so the
# derates are set to 1 for the clock figures. The partitions' flops are
# placed by their views: each slow view's late tree path at the slew that
# reaches its pin, without the view's 5% derate.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [clock_report_sinks $clock_name] flops band_pins
set slow [lindex $::env(CORNERS) 0]
set table [band_tree_table $::env(LPM_BAND_LIB) max clk_core]
set inside_spread [band_inside_spread $::env(LPM_BAND_FIGURES)]
set levels [clock_levels $slow $flops $band_pins $clock_name $table 1.05 $inside_spread]
clock_levels_write $levels $report_dir/clock_levels.txt \
  "clk_core nominal at $slow; partition flops by the view, spread inside from its report: $inside_spread ps"
dict unset levels bands
dict set figures clock_nominal_$slow $levels
set mgmt_pins [all_registers -clock [get_clocks clk_mgmt] -edge_triggered -clock_pins]
lassign [clock_report_spread $slow $mgmt_pins clk_mgmt 1] mgmt_count mgmt_min mgmt_mean mgmt_max
dict set figures clock_mgmt_nominal_$slow [dict create sinks $mgmt_count min_ps $mgmt_min \
  mean_ps $mgmt_mean max_ps $mgmt_max]
set channel [open $report_dir/clock_extremes.txt w]
lassign [clock_report_extremes $slow $flops $clock_name 10] earliest latest
puts $channel "earliest top flops (nominal, $slow): $earliest"
puts $channel "latest top flops (nominal, $slow): $latest"
close $channel
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift mode
# Hold of the paths that func holds off by case analysis (from scan_en),
# under the shift constraints, as sign-off times them.
unset_case_analysis [get_ports scan_en]
source $::env(LPM_TOP_SHIFT_SDC)
report_parasitics $::env(LPM_PARASITICS)
foreach scene $::env(CORNERS) {
  dict set figures shift_$scene [dict create \
    setup_wns_ps [worst_slack -max -scene $scene] \
    hold_wns_ps [worst_slack -min -scene $scene] \
    hold_tns_ps [total_negative_slack -min -scene $scene]]
}
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/shift_hold_paths.rpt

set channel [open $report_dir/figures.json w]
puts $channel [report_json_object $figures]
close $channel

set hold_worst [tcl::mathfunc::min {*}[lmap scene $::env(CORNERS) { dict get $figures slack_$scene hold_wns_ps }]]
set shift_worst [tcl::mathfunc::min {*}[lmap scene $::env(CORNERS) { dict get $figures shift_$scene hold_wns_ps }]]
set clock [dict get $figures clock_nominal_$slow]
utl::info FLW 986 [format "stage %s: setup %.1f ps at %s, hold %.1f ps, shift hold %.1f ps" \
  $::env(LPM_STAGE_ODB) [dict get $figures slack_$slow setup_wns_ps] $slow $hold_worst $shift_worst]
utl::info FLW 987 [format "stage %s: partition pins %.1f to %.1f ps, their flops' mean %.1f ps, top flops %.1f to %.1f mean %.1f ps, insertion %.1f ps, skew %.1f ps" \
  $::env(LPM_STAGE_ODB) [dict get $clock band_pin_min_ps] [dict get $clock band_pin_max_ps] \
  [dict get $clock band_flop_mean_ps] [dict get $clock top_flop_min_ps] [dict get $clock top_flop_max_ps] \
  [dict get $clock top_flop_mean_ps] [dict get $clock insertion_max_ps] [dict get $clock domain_skew_ps]]
