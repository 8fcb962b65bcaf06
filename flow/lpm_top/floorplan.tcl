# Die of lpm_top from the partition's outline: four partitions and three channels wide, two rows and the spine tall

proc band_master { } {
  set master [[ord::get_db] findMaster lpm_band]
  if { $master == "NULL" } {
    utl::error FLW 901 "lpm_band has no abstract: read its LEF"
  }
  return $master
}

proc core_site { } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      return $site
    }
  }
  utl::error FLW 902 "site $::env(PLACE_SITE) not found"
}

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [band_master]
set band_width [expr { [$band getWidth] / double($dbu) }]
set band_height [expr { [$band getHeight] / double($dbu) }]
set site [core_site]
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# Two rows of four around the spine
set channel [snap_up $::env(LPM_CHANNEL_UM) $site_width]
set spine [snap_up $::env(LPM_SPINE_UM) $row_height]
set core_width [snap_up [expr { 4 * $band_width + 3 * $channel }] $site_width]
set core_height [snap_up [expr { 2 * $band_height + $spine }] $row_height]

# The partitions sit on the core's edge. The core stays two rows inside the
# die, so that the rails of the channels' outer rows and the straps that reach
# them end within the die.
set margin [expr { 2 * $row_height }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

utl::info FLW 903 [format "partition %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $band_width $band_height $channel $spine]
utl::info FLW 904 [format "die %.3f x %.3f um, aspect %.2f" \
  $die_width $die_height [expr { $die_width / $die_height }]]
