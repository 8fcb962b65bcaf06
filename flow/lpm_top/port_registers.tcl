# Before the timing-driven placement of lpm_top: registers that drive a partition's inputs go into the spine beside those pins, held there while the placer runs

# Each such register is the top's last stage before a partition (rotator,
# tap, command, reset and readout-enable registers). Its input and output nets
# weigh alike for the placer, which may leave it mid-spine with its partition's
# input budget spent on one long wire. A register that feeds partitions of
# more than one column (ro_addr) stays with the placer.

source [file join [file dirname [info script]] partition_inputs.tcl]

# Partitions of one column share their x range; registers feeding several columns are left out.
proc one_column { pins } {
  set boxes {}
  foreach pin $pins {
    set box [[lindex $pin 2] getBBox]
    lappend boxes [list [$box xMin] [$box xMax]]
  }
  return [expr { [llength [lsort -unique $boxes]] == 1 }]
}

# Spine rows and their free gaps {row y orient gaps}, gaps as {x_start x_end} in dbu
proc spine_rows { block spine_low spine_high } {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $spine_low || [$box yMax] > $spine_high } {
      continue
    }
    lappend rows [list $row [$box yMin] [$row getOrient] [list [list [$box xMin] [$box xMax]]]]
  }
  return $rows
}

proc take_from_gaps { gaps x_start x_end } {
  set left {}
  foreach gap $gaps {
    lassign $gap start end
    if { $x_end <= $start || $x_start >= $end } {
      lappend left $gap
      continue
    }
    if { $x_start > $start } {
      lappend left [list $start $x_start]
    }
    if { $x_end < $end } {
      lappend left [list $x_end $end]
    }
  }
  return $left
}

# Rows lose the spans of fixed cells already in them (taps).
proc remove_fixed { block rows } {
  set by_y [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] || [is_partition $inst] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_y [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set cleared {}
  foreach entry $rows {
    lassign $entry row y orient gaps
    if { [dict exists $by_y $y] } {
      foreach span [dict get $by_y $y] {
        set gaps [take_from_gaps $gaps {*}$span]
      }
    }
    lappend cleared [list $row $y $orient $gaps]
  }
  return $cleared
}

# The site-aligned start nearest x in a gap that fits width, or {} if none
proc fit_in_gap { gap x width origin site } {
  lassign $gap start end
  set low [expr { $origin + int(ceil(double($start - $origin) / $site)) * $site }]
  set high [expr { $origin + int(floor(double($end - $width - $origin) / $site)) * $site }]
  if { $high < $low } {
    return {}
  }
  set snapped [expr { $origin + int(round(double($x - $origin) / $site)) * $site }]
  return [expr { min(max($snapped, $low), $high) }]
}

# Rows in order of distance from the side's edge of the spine
proc rows_from_edge { rows side spine_low spine_high } {
  set keyed {}
  set middle [expr { ($spine_low + $spine_high) / 2 }]
  foreach entry $rows {
    set y [lindex $entry 1]
    switch $side {
      north { set distance [expr { $spine_high - $y }] }
      south { set distance [expr { $y - $spine_low }] }
      default { set distance [expr { abs($y - $middle) }] }
    }
    lappend keyed [list $distance $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set spine_low [[[$block findInst u_band4] getBBox] yMax]
set spine_high [[[$block findInst u_band0] getBBox] yMin]
set spine_middle [expr { ($spine_low + $spine_high) / 2 }]
set rows [remove_fixed $block [spine_rows $block $spine_low $spine_high]]

# Targets: the mean of the register's pins, on the side of its partitions
set targets {}
dict for {register pins} [port_registers $block] {
  if { ![one_column $pins] } {
    continue
  }
  set x_sum 0
  set sides {}
  foreach pin $pins {
    lassign $pin x y band
    set x_sum [expr { $x_sum + $x }]
    lappend sides [expr { $y > $spine_middle ? "north" : "south" }]
  }
  set sides [lsort -unique $sides]
  set side [expr { [llength $sides] == 1 ? [lindex $sides 0] : "middle" }]
  lappend targets [list $register [expr { $x_sum / [llength $pins] }] $side]
}

# Each register takes the free place nearest its target, over the nearest rows.
# A row further from the edge costs as much as 4 um along it.
set rows_searched 24
set row_cost [ord::microns_to_dbu 4.0]
set placed [dict create north 0 south 0 middle 0]
foreach target [lsort -integer -index 1 $targets] {
  lassign $target register x side
  set width [[$register getMaster] getWidth]
  set ordered [rows_from_edge $rows $side $spine_low $spine_high]
  set best {}
  set rank 0
  foreach entry [lrange $ordered 0 [expr { $rows_searched - 1 }]] {
    lassign $entry row y orient gaps
    set origin [lindex [$row getOrigin] 0]
    foreach gap $gaps {
      set start [fit_in_gap $gap $x $width $origin $site]
      if { $start == {} } {
        continue
      }
      set cost [expr { abs($start - $x) + $rank * $row_cost }]
      if { $best == {} || $cost < [lindex $best 0] } {
        set best [list $cost $row $start $y $orient]
      }
    }
    incr rank
  }
  if { $best == {} } {
    utl::warn FLW 971 "no room in the spine for [$register getName]"
    continue
  }
  lassign $best cost row start y orient
  $register setLocation $start $y
  $register setOrient $orient
  $register setPlacementStatus FIRM
  dict incr placed $side
  set index 0
  foreach entry $rows {
    if { [lindex $entry 0] == $row } {
      lset rows $index 3 [take_from_gaps [lindex $entry 3] $start [expr { $start + $width }]]
      break
    }
    incr index
  }
}
utl::info FLW 972 [format "port registers held beside their partitions: %d north, %d south, %d between a column's two" \
  [dict get $placed north] [dict get $placed south] [dict get $placed middle]]
