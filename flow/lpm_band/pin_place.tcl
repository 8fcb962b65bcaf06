# Pin placement of lpm_band: every pin on the north (spine-facing) edge, grouped by interface

# West to east: the broadcast over the capture SRAM and channel A, the
# crossbar next to the middle, the clock at the middle, then reset, sequencer
# and scan, and the readout over the banks. Buses keep their bit order, so the
# top's spine meets the same order in both rows. Pins are fixed once placed.

source [file join [file dirname [info script]] .. common pin_util.tcl]

proc lpm_band_pin_place { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x0 [ord::dbu_to_microns [$die xMin]]
  set die_x1 [ord::dbu_to_microns [$die xMax]]
  set die_y1 [ord::dbu_to_microns [$die yMax]]
  set middle [expr { ($die_x0 + $die_x1) / 2.0 }]

  # M5, the lowest vertical layer above the macros' M4
  set layer M5
  set pitch 0.24
  set corner 1.0

  set broadcast [pin_names {bc_valid bc_addr bc_data}]
  set crossbar [pin_names {xo_valid xo_data xi_valid xi_data}]
  set control [pin_names {rst_n sq_go sq_round sq_half sq_done sq_err scan_en scan_in scan_out}]
  set readout [pin_names {ro_en ro_addr ro_valid ro_data}]

  place_pin -pin_name clk_core -layer $layer -location [list $middle $die_y1] \
    -force_to_die_boundary

  # spans from the middle outwards, each as wide as its pins need
  set crossbar_x1 [expr { $middle - 2 * $pitch }]
  set crossbar_x0 [expr { $crossbar_x1 - [llength $crossbar] * $pitch }]
  set control_x0 [expr { $middle + 2 * $pitch }]
  set control_x1 [expr { $control_x0 + [llength $control] * $pitch }]
  set broadcast_x1 [expr { $crossbar_x0 - 2 * $pitch }]
  set readout_x0 [expr { $control_x1 + 2 * $pitch }]

  pin_region top $die_x0 $corner $broadcast_x1 bc_valid bc_addr bc_data
  pin_region top $crossbar_x0 0 $crossbar_x1 xo_valid xo_data xi_valid xi_data
  pin_region top $control_x0 0 $control_x1 rst_n sq_go sq_round sq_half sq_done sq_err \
    scan_en scan_in scan_out
  pin_region top $readout_x0 0 [expr { $die_x1 - $corner }] ro_en ro_addr ro_valid ro_data

  place_pins -hor_layers M4 -ver_layers $layer \
    -min_distance 2 -min_distance_in_tracks

  pin_fix_all
  pin_check_edge top [concat $broadcast $crossbar $control $readout clk_core]
}

lpm_band_pin_place
