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

proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [micron [$core xMin]]
set core_south [micron [$core yMin]]
set core_width [micron [$core dx]]
set core_height [micron [$core dy]]
set row [lindex [$block getRows] 0]
set site_width [micron [[$row getSite] getWidth]]

set band [[band_instance 0] getMaster]
set band_width [micron [$band getWidth]]
set band_height [micron [$band getHeight]]

# Columns spread evenly; the channels take what the core has beyond four partitions.
set channel [expr { ($core_width - 4 * $band_width) / 3.0 }]
set north_y [expr { $core_south + $core_height - $band_height }]

# North row u_band0..3 mirrored about x so their pins face the spine; south row u_band4..7 as drawn
foreach index {0 1 2 3 4 5 6 7} {
  set column [expr { $index % 4 }]
  set x [expr { $core_west + [snap_down [expr { $column * ($band_width + $channel) }] $site_width] }]
  if { $column == 3 } {
    set x [expr { $core_west + $core_width - $band_width }]
  }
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
