# Macro placement of lpm_band: the four SRAMs in one row along the south edge

# West to east: the capture SRAM, a channel for capture writes and the two
# streams, the partner buffer and bank X back to back (four sites apart), a
# channel for the bank writes and the readout, and bank Y. The SRAMs' pins, all on one side, face
# the channels; the lanes fill the core north of the row.
#
#   north (spine) edge: bc_* ........ xo/xi clk sq_* ........ ro_*
#   | lanes                                                         |
#   | [capture >] channel A [< partner][bank X >] channel B [< bank Y] |

source [file join [file dirname [info script]] .. common macro_util.tcl]

proc lpm_band_macro_place { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [ord::dbu_to_microns [$core xMax]]

  set capture [macro_single fakeram7_64x256]
  set partner [macro_single fakeram7_128x64]
  set banks [macro_all fakeregfile_128x64]
  if { [llength $banks] != 2 } {
    utl::error FLW 131 "expected two accumulator banks, found [llength $banks]"
  }
  lassign [lsort -command macro_compare_names $banks] bank_x bank_y

  # Channel B holds the bank writes and the 64-bit readout mux and register,
  # beside the hold room of both banks.
  set channel_b 12.0

  # Abutted, the partner buffer's and bank X's M4 supply bars break the
  # metal spacing rule at their ends, so four sites part them.
  set back_to_back_gap 0.216

  set bank_width [macro_width $bank_y]
  set bank_y_x [expr { $core_x1 - $bank_width }]
  set bank_x_x [expr { $bank_y_x - $channel_b - $bank_width }]
  set partner_x [expr { $bank_x_x - $back_to_back_gap - [macro_width $partner] }]

  macro_place_at $capture $core_x0 $core_y0 MY
  macro_place_at $partner $partner_x $core_y0 R0
  macro_place_at $bank_x $bank_x_x $core_y0 MY
  macro_place_at $bank_y $bank_y_x $core_y0 R0

  # Room for about five hold buffers at each input, beyond the rows' halo;
  # placement is kept out of the halos and of that room.
  set row_halo $::env(MACRO_ROWS_HALO_X)
  foreach inst [list $capture $partner $bank_x $bank_y] {
    macro_hold_room $inst $row_halo 5 BUFx2_ASAP7_75t_L 0.6
    macro_halo_blockage $inst $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)
  }

  set channel_a [expr { $partner_x - $core_x0 - [macro_width $capture] }]
  utl::info FLW 132 [format "macro place: channel A %.2f um, channel B %.2f um" \
    $channel_a $channel_b]
  if { $channel_a < 2 * $row_halo + 10.0 } {
    utl::error FLW 133 "channel A of [format %.2f $channel_a] um is too narrow"
  }
}

lpm_band_macro_place
