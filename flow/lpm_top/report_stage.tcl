# Figures of a top stage at one corner, in a session with that corner alone: setup and hold slack in func and shift, hold buffers and SLVT, and at the slow corner the clock across both levels; JSON and path reports out
# Inputs (environment): CORNERS (one scene), LPM_SLOW_CORNER, LPM_STAGE_ODB, LPM_PARASITICS,
# LPM_TOP_SDC, LPM_TOP_SHIFT_SDC, LPM_SPEF_<CORNER>, LPM_BAND_LIB, LPM_BAND_FIGURES.
# Outputs in LPM_REPORT_DIR: figures_<corner>.json, *_<corner>.rpt, and at the
# slow corner clock_levels.txt and clock_extremes.txt.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_figures.tcl]

# One corner only: the top's SDC widens its DSP port delays by D, which it
# takes for the corner loaded. With two loaded, OpenSTA keeps one port delay
# for both, and the fast corner is timed with the slow corner's D.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 960 "stage report: load one corner, not $::env(CORNERS)"
}
set report_corner $::env(CORNERS)
set slow $::env(LPM_SLOW_CORNER)

# Design
# The stage's own SDC names the slow corner's libraries, so only the
# committed constraints are read, as sign-off does.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LPM_STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set report_dir $::env(LPM_REPORT_DIR)
set clock_name clk_core
file mkdir $report_dir

# Parasitics
# placement: estimates with clock wires on M5, as the tree was built;
# global_routing: estimates from the global routes; extracted: the SPEF of
# the corner loaded.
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
      set corner $::env(CORNERS)
      read_spef -corner $corner $::env(LPM_SPEF_[string toupper $corner])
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
# The committed constraints are read first as before the tree, to set the
# clocks, drivers and loads, then again with the tree built, once the
# parasitics are in place for the mean clock arrival, as sign-off reads
# them. The timer then leaves out the driving cells that they set until
# the parasitics are read once more.
set ::clock_tree_built 0
source $::env(LPM_TOP_SDC)
set_propagated_clock [all_clocks]
report_parasitics $::env(LPM_PARASITICS)
set ::clock_tree_built 1
source $::env(LPM_TOP_SDC)
set_propagated_clock [all_clocks]
report_parasitics $::env(LPM_PARASITICS)

set figures [dict create stage $::env(LPM_STAGE_ODB)]
dict set figures cells [report_cell_kinds]
dict set figures slack_$report_corner [report_slack $report_corner]

# DSP interface
# The widening D that the constraints took for this corner (their variable
# offset), and the worst slack of the sides that it widens: setup from the
# ingress inputs, hold to the two outputs.
proc report_port_slack { scene side port_names delay } {
  set paths [find_timing_paths -$side [get_ports $port_names] -path_delay $delay -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    utl::error FLW 977 "stage report: no $delay path $side $port_names at $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_dsp_ports { scene } {
  return [dict create \
    offset_ps $::offset \
    ingress_setup_ps [report_port_slack $scene from {ig_valid ig_sof ig_data*} max] \
    ig_ready_hold_ps [report_port_slack $scene to ig_ready min] \
    snap_req_hold_ps [report_port_slack $scene to snap_req min]]
}

dict set figures dsp_ports_$report_corner [report_dsp_ports $report_corner]
report_checks -to [get_ports {ig_ready snap_req}] -path_delay min -group_path_count 2 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 \
  > $report_dir/dsp_ports_$report_corner.rpt
report_checks -from [get_ports {ig_valid ig_sof ig_data*}] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report_dir/dsp_ports_$report_corner.rpt

# Paths with the constraints' derates
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/setup_paths_$report_corner.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/hold_paths_$report_corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $report_dir/electrical_$report_corner.rpt

# Clock across both levels, nominal, at the slow corner
# The plan's insertion is the nominal arrival with propagated clocks, so the
# derates are set to 1 for the clock figures. The partitions' flops are
# placed by their views: each slow view's late tree path at the slew that
# reaches its pin, without the view's 5% derate.
proc report_clock_levels { slow clock_name report_dir } {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  lassign [clock_report_sinks $clock_name] flops band_pins
  set table [band_tree_table $::env(LPM_BAND_LIB) max clk_core]
  set inside_spread [band_inside_spread $::env(LPM_BAND_FIGURES)]
  set levels [clock_levels $slow $flops $band_pins $clock_name $table 1.05 $inside_spread]
  clock_levels_write $levels $report_dir/clock_levels.txt \
    "clk_core nominal at $slow; partition flops by the view, spread inside from its report: $inside_spread ps"
  dict unset levels bands
  set found [dict create clock_nominal_$slow $levels]
  set mgmt_pins [all_registers -clock [get_clocks clk_mgmt] -edge_triggered -clock_pins]
  lassign [clock_report_spread $slow $mgmt_pins clk_mgmt 1] mgmt_count mgmt_min mgmt_mean mgmt_max
  dict set found clock_mgmt_nominal_$slow [dict create sinks $mgmt_count min_ps $mgmt_min \
    mean_ps $mgmt_mean max_ps $mgmt_max]
  set channel [open $report_dir/clock_extremes.txt w]
  lassign [clock_report_extremes $slow $flops $clock_name 10] earliest latest
  puts $channel "earliest top flops (nominal, $slow): $earliest"
  puts $channel "latest top flops (nominal, $slow): $latest"
  close $channel
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  return $found
}

if { $report_corner eq $slow } {
  set figures [dict merge $figures [report_clock_levels $slow $clock_name $report_dir]]
}

# Shift mode
# Hold of the paths that func holds off by case analysis (from scan_en),
# under the shift constraints, as sign-off times them.
unset_case_analysis [get_ports scan_en]
source $::env(LPM_TOP_SHIFT_SDC)
report_parasitics $::env(LPM_PARASITICS)
dict set figures shift_$report_corner [dict create \
  setup_wns_ps [worst_slack -max -scene $report_corner] \
  hold_wns_ps [worst_slack -min -scene $report_corner] \
  hold_tns_ps [total_negative_slack -min -scene $report_corner]]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/shift_hold_paths_$report_corner.rpt

set channel [open $report_dir/figures_$report_corner.json w]
puts $channel [report_json_object $figures]
close $channel

utl::info FLW 986 [format "stage %s at %s: setup %.1f ps, hold %.1f ps, shift hold %.1f ps; D %.1f ps, hold on ig_ready %.1f ps" \
  $::env(LPM_STAGE_ODB) $report_corner [dict get $figures slack_$report_corner setup_wns_ps] \
  [dict get $figures slack_$report_corner hold_wns_ps] [dict get $figures shift_$report_corner hold_wns_ps] \
  [dict get $figures dsp_ports_$report_corner offset_ps] [dict get $figures dsp_ports_$report_corner ig_ready_hold_ps]]
if { $report_corner eq $slow } {
  set clock [dict get $figures clock_nominal_$slow]
  utl::info FLW 987 [format "stage %s: partition pins %.1f to %.1f ps, their flops' mean %.1f ps, top flops %.1f to %.1f mean %.1f ps, insertion %.1f ps, skew %.1f ps" \
    $::env(LPM_STAGE_ODB) [dict get $clock band_pin_min_ps] [dict get $clock band_pin_max_ps] \
    [dict get $clock band_flop_mean_ps] [dict get $clock top_flop_min_ps] [dict get $clock top_flop_max_ps] \
    [dict get $clock top_flop_mean_ps] [dict get $clock insertion_max_ps] [dict get $clock domain_skew_ps]]
}
