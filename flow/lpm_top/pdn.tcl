# Power grid of lpm_top: rails in the spine and channels, M7 straps onto the partitions' M6 pins, M8/M9 mesh under the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Bump lattice
# VDD bumps sit on a square lattice of LPM_BUMP_PITCH_UM, and VSS bumps on the
# same lattice shifted by half a pitch in x and y; the two together are centred
# on the die, so that both rails get as many bumps. M8 and M9 straps alternate
# VDD and VSS every tenth of the bump pitch, and each bump sits midway between
# two straps of its own net, so a pad of LPM_BUMP_PAD_UM covers both.
proc bump_origin { length pitch pad } {
  set intervals [expr { floor(($length - $pad - $pitch / 2.0) / $pitch) }]
  return [expr { ($length - $intervals * $pitch - $pitch / 2.0) / 2.0 }]
}

proc strap_offset { bump pitch width } {
  set offset [expr { fmod($bump - $pitch / 2.0, $pitch) }]
  while { $offset < $width } {
    set offset [expr { $offset + $pitch }]
  }
  return $offset
}

proc micron { value } {
  return [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

set die [[ord::get_db_block] getDieArea]
set bump_pitch $::env(LPM_BUMP_PITCH_UM)
set bump_pad $::env(LPM_BUMP_PAD_UM)
set bump_x [bump_origin [micron [$die xMax]] $bump_pitch $bump_pad]
set bump_y [bump_origin [micron [$die yMax]] $bump_pitch $bump_pad]

# Strap offsets count from the core's corner, the bumps from the die's.
set core [[ord::get_db_block] getCoreArea]
set mesh_pitch [expr { $bump_pitch / 5.0 }]
set mesh_width 1.6
set m9_offset [strap_offset [expr { $bump_x - [micron [$core xMin]] }] $mesh_pitch $mesh_width]
set m8_offset [strap_offset [expr { $bump_y - [micron [$core yMin]] }] $mesh_pitch $mesh_width]

# Core grid
# M1/M2 rails feed the top's cells; M3 and M6 straps lift them to M7 in the spine and
# channels. M7 crosses the partitions vertically, M8 and M9 carry the supply only.
# The vertical straps are on M3, not M5: an M5 strap's via stack down to the
# M2 rails takes an M4 track at every other row, and with M5 straps the
# spine's global routes ended a track over on M2, M4 and M6 at 3 to 28
# gcell edges, each within 0.35 um of a strap (run top-route-3). From M3 the
# stacks up to M6 stand only where the M6 straps cross, and they are one cut
# wide, on the M4 tracks: as full arrays under the 0.288 um M6 straps, their
# M4 pads took six tracks each, and the rows of the M6 straps ended 10
# tracks over on M4.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.09 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset

# Vias
# Cut pitches on V6 and V8 keep pdngen's via arrays within the deck's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M6} -max_rows 1 -max_columns 1 -ongrid {M4 M5}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each partition brings its supply on M6 pins; the top's M7 straps land on them.
define_pdn_grid -name band -macro -cells lpm_band -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch 0.078

# Bump list
# One line a bump (net, centre and pad in um), from which the feed points of
# sign-off's drop analysis are taken on the M9 straps.
proc write_bumps { path die_width die_height x0 y0 pitch pad } {
  set channel [open $path w]
  foreach {net shift} [list VDD 0.0 VSS [expr { $pitch / 2.0 }]] {
    for { set y [expr { $y0 + $shift }] } { $y + $pad / 2.0 <= $die_height } { set y [expr { $y + $pitch }] } {
      for { set x [expr { $x0 + $shift }] } { $x + $pad / 2.0 <= $die_width } { set x [expr { $x + $pitch }] } {
        puts $channel [format "%s %.3f %.3f %.1f" $net $x $y $pad]
      }
    }
  }
  close $channel
}

write_bumps $::env(RESULTS_DIR)/bumps.txt [micron [$die xMax]] [micron [$die yMax]] \
  $bump_x $bump_y $bump_pitch $bump_pad
utl::info FLW 931 [format "bumps: pitch %.1f um, pad %.1f um, VDD lattice from (%.3f, %.3f), VSS shifted by %.1f um" \
  $bump_pitch $bump_pad $bump_x $bump_y [expr { $bump_pitch / 2.0 }]]
