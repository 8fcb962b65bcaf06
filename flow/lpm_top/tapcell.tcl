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

# Plain channel ends
# The plain channels hold cells only within 16 um of the spine: the spare
# cells on the spine's centre line reach 40 um, and half the spine is 20.3 um.
# Beyond that, a hard blockage between the rows' end caps sends repair's
# buffers to the spine or to the centre channel, which has spares of its own.
proc band_box { index } {
  return [[[ord::get_db_block] findInst u_band$index] getBBox]
}

proc block_channel_end { left right reach inset } {
  set box_left [band_box $left]
  set box_right [band_box $right]
  if { $left < 4 } {
    set y0 [expr { [[band_box 0] yMin] + [ord::microns_to_dbu $reach] }]
    set y1 [$box_left yMax]
  } else {
    set y0 [$box_left yMin]
    set y1 [expr { [[band_box 4] yMax] - [ord::microns_to_dbu $reach] }]
  }
  odb::dbBlockage_create [ord::get_db_block] [expr { [$box_left xMax] + $inset }] $y0 \
    [expr { [$box_right xMin] - $inset }] $y1
}

set end_cap_inset [expr { [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)] + [$tap_master getWidth] }]
foreach {left right} {0 1 2 3 4 5 6 7} {
  block_channel_end $left $right 16.0 $end_cap_inset
}
