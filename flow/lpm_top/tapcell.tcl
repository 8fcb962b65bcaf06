# Well taps and end caps in the spine and the channels

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Channel rows
# tapcell has left rows under 14 um beside a macro without taps, and the channels
# are narrower: stop here if any row is left without one.
proc taps_by_row { master } {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getMaster] == $master } {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return $taps
}

proc row_has_tap { row taps } {
  set box [$row getBBox]
  if { ![dict exists $taps [$box yMin]] } {
    return 0
  }
  foreach span [dict get $taps [$box yMin]] {
    if { [lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax] } {
      return 1
    }
  }
  return 0
}

set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps [taps_by_row $tap_master]
set bare 0
foreach row [[ord::get_db_block] getRows] {
  if { ![row_has_tap $row $taps] } {
    incr bare
  }
}
if { $bare > 0 } {
  utl::error FLW 921 "$bare rows have no tap"
}
