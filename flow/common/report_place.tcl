# Placed timing and utilization of a partition at the slow corner with 5% OCV, from parasitics estimated on the placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LPM_STAGE_ODB) $::env(LPM_STAGE_SDC)

set report_dir $::env(LPM_REPORT_DIR)
file mkdir $report_dir

# 5% OCV, whether or not the constraints set it
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

proc report_master_kind { master } {
  set name [$master getName]
  if { [$master isBlock] } {
    return macro
  }
  if { [string match FILLER* $name] || [string match DECAP* $name] } {
    return fill
  }
  return cell
}

# utilization: placed cells, taps included, and macros over the core
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]] }]
  switch [report_master_kind $master] {
    macro {
      set macro_area [expr { $macro_area + $area }]
    }
    cell {
      set cell_area [expr { $cell_area + $area }]
      incr cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set utilization [expr { ($cell_area + $macro_area) / $core_area }]

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]

set channel [open $report_dir/figures.json w]
puts $channel "{"
puts $channel [format {  "worst_slack_ps": %.1f,} $worst]
puts $channel [format {  "total_negative_slack_ps": %.1f,} $total]
puts $channel [format {  "failing_endpoints": %d,} [sta::endpoint_violation_count max]]
puts $channel [format {  "cells": %d,} $cells]
puts $channel [format {  "cell_area_um2": %.1f,} $cell_area]
puts $channel [format {  "macro_area_um2": %.1f,} $macro_area]
puts $channel [format {  "core_area_um2": %.1f,} $core_area]
puts $channel [format {  "utilization": %.4f} $utilization]
puts $channel "}"
close $channel

report_design_area > $report_dir/design_area.rpt
report_tns -digits 1 > $report_dir/tns.rpt
report_worst_slack -max -digits 1 > $report_dir/worst_slack.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/worst_paths.rpt
report_checks -path_delay max -group_path_count 1000 -format end -digits 1 \
  > $report_dir/failing_endpoints.rpt
report_clock_min_period > $report_dir/min_period.rpt

utl::info FLW 161 [format "placed: worst slack %.1f ps, total negative slack %.1f ps, utilization %.1f%%" \
  $worst $total [expr { 100 * $utilization }]]
