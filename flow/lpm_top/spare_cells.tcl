# Spare-cell clusters of lpm_top, after the power grid: along the spine's centre line and in the port channel

source [file join [file dirname [info script]] .. common spare_cells.tcl]

proc top_inst_box_um { name } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# The spine is 40.5 um tall, so a cell at its edge lies 20.3 um from the centre
# line. Clusters on the centre line at a pitch of 36 um or less keep every
# spine cell within 20.3 + 18 = 38.3 um of one.
proc top_spine_anchors { max_pitch } {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set y [expr { ([lindex [top_inst_box_um u_band4] 3] + [lindex [top_inst_box_um u_band0] 1]) / 2.0 }]
  set count [expr { int(ceil(($x1 - $x0) / $max_pitch)) }]
  set pitch [expr { ($x1 - $x0) / $count }]
  set anchors {}
  for { set n 0 } { $n < $count } { incr n } {
    lappend anchors [list [expr { $x0 + ($n + 0.5) * $pitch }] $y]
  }
  return $anchors
}

# The channel between columns 1 and 2 carries the ports at both die edges,
# and their buffers line it from the spine to the edge. Two clusters in each
# half, 40 and 80 um from the spine, cover it; the plain channels get none.
proc top_port_channel_anchors { } {
  set x [expr { ([lindex [top_inst_box_um u_band1] 2] + [lindex [top_inst_box_um u_band2] 0]) / 2.0 }]
  set spine_low [lindex [top_inst_box_um u_band4] 3]
  set spine_high [lindex [top_inst_box_um u_band0] 1]
  set anchors {}
  foreach offset { 80.0 40.0 } {
    lappend anchors [list $x [expr { $spine_low - $offset }]]
  }
  foreach offset { 40.0 80.0 } {
    lappend anchors [list $x [expr { $spine_high + $offset }]]
  }
  return $anchors
}

# The channels' soft blockages are no bar to a fixed spare. The M3 straps are.
spare_clusters [concat [top_spine_anchors 36.0] [top_port_channel_anchors]] 5.0 1 {M3}
