# Leakage of the spare cells at one corner, of each level and of the whole design, into FLAT_OUT

source [file join [file dirname [info script]] flat_design.tcl]

set top [flat_setting FLAT_TOP]
set block [flat_setting FLAT_BLOCK]
set out_file [flat_setting FLAT_OUT]
file delete $out_file

flat_read_liberty [flat_setting FLAT_LIBERTY]
flat_link [flat_setting FLAT_NETLISTS] $top
set instances [flat_block_instances $top $block]
set corner [sta::cmd_scene]

# Leakage in W of the leaf cells that a pattern names, and how many of them
# are spares
proc leakage_of { pattern corner } {
  set all 0.0
  set spares 0.0
  set spare_count 0
  foreach cell [get_cells -quiet $pattern] {
    if { [get_property $cell is_hierarchical] } {
      continue
    }
    set leakage [lindex [sta::instance_power $cell $corner] 2]
    set all [expr { $all + $leakage }]
    if { [string match spare_* [get_property $cell name]] } {
      set spares [expr { $spares + $leakage }]
      incr spare_count
    }
  }
  return [list $all $spares $spare_count]
}

set out [open $out_file w]
puts $out "# Leakage of the spare cells at [flat_setting FLAT_CORNER] ([flat_setting FLAT_NETLISTS])"
set design_all 0.0
set design_spares 0.0
if { [llength $instances] > 0 } {
  lassign [leakage_of [lindex $instances 0]/* $corner] block_all block_spares block_count
  if { $block_all <= 0.0 } {
    flat_fail "no leakage found in [lindex $instances 0]"
  }
  set copies [llength $instances]
  puts $out [format "%s: %d spare and tie cells, %.3f uW of %.1f uW a partition (%.2f%%), %d partitions" $block \
    $block_count [expr { 1e6 * $block_spares }] [expr { 1e6 * $block_all }] \
    [expr { 100.0 * $block_spares / $block_all }] $copies]
  set design_all [expr { $copies * $block_all }]
  set design_spares [expr { $copies * $block_spares }]
}
set top_all 0.0
set top_spares 0.0
set top_count 0
foreach cell [get_cells -quiet *] {
  if { [get_property $cell ref_name] eq $block } {
    continue
  }
  set leakage [lindex [sta::instance_power $cell $corner] 2]
  set top_all [expr { $top_all + $leakage }]
  if { [string match spare_* [get_full_name $cell]] } {
    set top_spares [expr { $top_spares + $leakage }]
    incr top_count
  }
}
if { $top_all <= 0.0 } {
  flat_fail "no leakage found in $top"
}
puts $out [format "%s: %d spare and tie cells, %.3f uW of %.1f uW of its own cells (%.2f%%)" $top $top_count \
  [expr { 1e6 * $top_spares }] [expr { 1e6 * $top_all }] [expr { 100.0 * $top_spares / $top_all }]]
set design_all [expr { $design_all + $top_all }]
set design_spares [expr { $design_spares + $top_spares }]
puts $out [format "design: %.3f uW of spares in %.1f uW of leakage (%.2f%%)" [expr { 1e6 * $design_spares }] \
  [expr { 1e6 * $design_all }] [expr { 100.0 * $design_spares / $design_all }]]
close $out
puts "flat spare leakage: written to $out_file"
