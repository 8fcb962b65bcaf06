# Spare-cell clusters of lpm_band, after the power grid: a grid over the core, clear of the SRAMs

source [file join [file dirname [info script]] .. common spare_cells.tcl]

# Grid of 4 columns and 3 rows, pitch about 28 x 32 um, so that every point of
# the core lies within 30 um (Manhattan) of a grid point. A point on an SRAM
# (grown by 3 um) moves to the nearest free point beside or above it; one that
# would move more than a quarter pitch is dropped, since its neighbours cover
# the SRAM's edges.
proc band_spare_anchors { columns rows margin } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set pitch_x [expr { [ord::dbu_to_microns [$core dx]] / $columns }]
  set pitch_y [expr { [ord::dbu_to_microns [$core dy]] / $rows }]

  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [ord::dbu_to_microns [$box xMin]] - $margin }] \
        [expr { [ord::dbu_to_microns [$box yMin]] - $margin }] \
        [expr { [ord::dbu_to_microns [$box xMax]] + $margin }] \
        [expr { [ord::dbu_to_microns [$box yMax]] + $margin }]]
    }
  }

  set core_box [list $x0 $y0 [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
  set anchors {}
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { $x0 + ($column + 0.5) * $pitch_x }]
      set y [expr { $y0 + ($row + 0.5) * $pitch_y }]
      set moved [spare_clear_point $x $y $boxes $core_box]
      lassign $moved new_x new_y
      if { abs($new_x - $x) + abs($new_y - $y) > $pitch_x / 4.0 } {
        utl::info FLW 196 [format "spare grid point (%.1f, %.1f) um lies on an SRAM: dropped" $x $y]
        continue
      }
      lappend anchors $moved
    }
  }
  return $anchors
}

proc spare_point_inside { x y boxes } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
      return 1
    }
  }
  return 0
}

# The nearest point of the core west, east or north of the boxes that cover
# (x, y)
proc spare_clear_point { x y boxes core_box } {
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  if { ![spare_point_inside $x $y $boxes] } {
    return [list $x $y]
  }
  set best {}
  set best_distance 1e9
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { !($x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1) } {
      continue
    }
    foreach candidate [list [list [expr { $bx0 - 0.1 }] $y] [list [expr { $bx1 + 0.1 }] $y] \
                           [list $x [expr { $by1 + 0.1 }]]] {
      lassign $candidate cx cy
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $cx < $core_x0 || $cx > $core_x1 || $cy > $core_y1 } {
        continue
      }
      if { $distance < $best_distance && ![spare_point_inside $cx $cy $boxes] } {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if { $best == {} } {
    return [list $x $y]
  }
  return $best
}

# The hold-buffer strips beside the SRAMs stay free for hold repair.
spare_clusters [band_spare_anchors 4 3 3.0] 5.0 0 {}
