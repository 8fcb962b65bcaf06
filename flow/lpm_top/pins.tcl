# Pin regions of lpm_top: ingress on the west edge at the spine, register port and clocks north and scan south in the centre channel

proc micron { value } {
  return [expr { $value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc band_box { index } {
  set inst [[ord::get_db_block] findInst u_band$index]
  if { $inst == "NULL" } {
    utl::error FLW 941 "partition u_band$index not found"
  }
  return [$inst getBBox]
}

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc bus_in_order { name width } {
  set names {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Spine and centre channel, from the placed partitions
set spine_bottom [micron [[band_box 4] yMax]]
set spine_top [micron [[band_box 0] yMin]]
set channel_west [micron [[band_box 1] xMax]]
set channel_east [micron [[band_box 2] xMin]]
set die_height [micron [[[ord::get_db_block] getDieArea] yMax]]
# Pins keep 1 um clear of the partitions' corners
set margin 1.0

# West edge
# The ingress bus enters in bit order along the spine, valid and start of frame first.
set west_low [expr { $spine_bottom + $margin }]
set west_high [expr { $spine_top - $margin }]
set ingress [concat {ig_valid ig_sof} [bus_in_order ig_data 256] {ig_ready snap_req}]
set_io_pin_constraint -pin_names $ingress -region left:$west_low-$west_high
set_io_pin_constraint -pin_names $ingress -group -order

# North edge
# The clock pin is fixed at the channel's centre, where the trunk starts.
set channel_low [expr { $channel_west + $margin }]
set channel_high [expr { $channel_east - $margin }]
set channel_centre [expr { ($channel_west + $channel_east) / 2.0 }]
place_pin -pin_name clk_core -layer M7 -location [list $channel_centre $die_height] -force_to_die_boundary
set north [concat {clk_mgmt rst_n} [port_names reg_*]]
set_io_pin_constraint -pin_names $north -region top:$channel_low-$channel_high

# South edge
set south [concat scan_en [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -pin_names $south -region bottom:$channel_low-$channel_high

# Every signal port must have a side
set placed [concat $ingress clk_core $north $south]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  if { [lsearch -exact $placed $name] < 0 } {
    utl::error FLW 942 "port $name has no pin region"
  }
}
utl::info FLW 943 [format "ingress on the west edge from %.3f to %.3f um, north and south pins from %.3f to %.3f um" \
  $west_low $west_high $channel_low $channel_high]
