# Places the eight partitions around the spine and keeps logic out of the channels between them

proc micron { value } {
  return [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc band_instance { index } {
  set inst [[ord::get_db_block] findInst u_band$index]
  if { $inst == "NULL" } {
    utl::error FLW 911 "partition u_band$index not found"
  }
  return $inst
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_south [micron [$core yMin]]
set core_height [micron [$core dy]]
set row [lindex [$block getRows] 0]

set band [[band_instance 0] getMaster]
set band_width [micron [$band getWidth]]
set band_height [micron [$band getHeight]]

# Columns
# A partition's pins lie on its own M5 tracks, which start where the top's
# do. Its origin therefore goes on a multiple of the M5 pitch from the die's
# corner, and on the sites: on a multiple of both. The outer columns go as
# far out as the core allows on that step, the inner ones evenly between, and
# the channels take what is left.
proc common_step { a b } {
  set x $a
  set y $b
  while { $y != 0 } {
    set r [expr { $x % $y }]
    set x $y
    set y $r
  }
  return [expr { $a / $x * $b }]
}

set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set step [common_step [[$row getSite] getWidth] $m5_pitch]
set first [expr { int(ceil(double([$core xMin]) / $step)) * $step }]
set last [expr { int(floor(double([$core xMax] - [$band getWidth]) / $step)) * $step }]
set north_y [expr { $core_south + $core_height - $band_height }]

# North row u_band0..3 mirrored about x so their pins face the spine; south row u_band4..7 as drawn
foreach index {0 1 2 3 4 5 6 7} {
  set column [expr { $index % 4 }]
  set x [micron [expr { $first + round(($last - $first) * $column / 3.0 / $step) * $step }]]
  if { $index < 4 } {
    place_macro -macro_name u_band$index -location [list $x $north_y] -orientation MX -exact
  } else {
    place_macro -macro_name u_band$index -location [list $x $core_south] -orientation R0 -exact
  }
  [band_instance $index] setPlacementStatus FIRM
}

# Channels
# Soft blockages keep the placer's cells out of the channels; repair may still put buffers there.
proc block_gap { left right } {
  set box_left [[band_instance $left] getBBox]
  set box_right [[band_instance $right] getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [$box_left xMax] [$box_left yMin] [$box_right xMin] [$box_left yMax]]
  $blockage setSoft
}

foreach {left right} {0 1 1 2 2 3 4 5 5 6 6 7} {
  block_gap $left $right
}

foreach index {0 1 2 3 4 5 6 7} {
  set box [[band_instance $index] getBBox]
  utl::info FLW 912 [format "u_band%d at (%.3f, %.3f) %s" $index \
    [micron [$box xMin]] [micron [$box yMin]] [[band_instance $index] getOrient]]
}
