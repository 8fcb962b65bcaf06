# Scan stitch: chains of scan flops ordered by location, from a scan input to a scan output

# A chain runs as a U: along the west half of the core in rows of alternating
# direction, away from the edge that holds the scan ports, then back along the
# east half. With an even number of rows in each half it starts and ends near
# the middle of that edge.

# Spare flops stay out of the chains.
proc scan_flops_matching { master_pattern } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] } {
      continue
    }
    if { [string match $master_pattern [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Orders items {inst x y} by rows of the given height, alternating direction.
# first_west_to_east says which way the first row runs; rows are taken from
# the top down when top_down is 1.
proc scan_serpentine { items y_low row_height row_count top_down first_west_to_east } {
  set rows [lrepeat $row_count {}]
  foreach item $items {
    set row [expr { int(([lindex $item 2] - $y_low) / $row_height) }]
    set row [expr { min(max($row, 0), $row_count - 1) }]
    lset rows $row [concat [lindex $rows $row] [list $item]]
  }
  if { $top_down } {
    set rows [lreverse $rows]
  }
  set ordered {}
  set west_to_east $first_west_to_east
  foreach row $rows {
    if { $west_to_east } {
      set row [lsort -integer -increasing -index 1 $row]
    } else {
      set row [lsort -integer -decreasing -index 1 $row]
    }
    set ordered [concat $ordered $row]
    set west_to_east [expr { !$west_to_east }]
  }
  return $ordered
}

# Orders flops as a U that starts and ends at the north edge (from_north 1)
# or the south edge. row_height is in microns.
proc scan_order_u { flops row_height from_north } {
  set core [[ord::get_db_block] getCoreArea]
  set x_mid [expr { ([$core xMin] + [$core xMax]) / 2 }]
  set row_dbu [ord::microns_to_dbu $row_height]
  set half_rows [expr { max(2, 2 * int(round([$core dy] / double($row_dbu) / 2.0))) }]
  set row_dbu [expr { [$core dy] / double($half_rows) }]

  set west {}
  set east {}
  foreach inst $flops {
    lassign [scan_inst_centre $inst] x y
    if { $x < $x_mid } {
      lappend west [list $inst $x $y]
    } else {
      lappend east [list $inst $x $y]
    }
  }
  set ordered [concat \
    [scan_serpentine $west [$core yMin] $row_dbu $half_rows $from_north 0] \
    [scan_serpentine $east [$core yMin] $row_dbu $half_rows [expr { !$from_north }] 1]]
  set insts {}
  foreach item $ordered {
    lappend insts [lindex $item 0]
  }
  return $insts
}

# Moves the last flop whose name matches none of the patterns of no_last (a
# synchronizer's first stage, say) to the end of the chain.
proc scan_keep_off_end { insts no_last } {
  set index [expr { [llength $insts] - 1 }]
  while { $index > 0 } {
    set barred 0
    foreach pattern $no_last {
      if { [string match $pattern [[lindex $insts $index] getName]] } {
        set barred 1
      }
    }
    if { !$barred } {
      break
    }
    incr index -1
  }
  set last [lindex $insts $index]
  return [concat [lreplace $insts $index $index] [list $last]]
}

proc scan_port_net { block port_name } {
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    utl::error FLW 111 "no port $port_name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Connects SI of each flop to QN of the one before it, the first to
# start_net, and returns the net of the last QN.
proc scan_connect { insts start_net } {
  set block [ord::get_db_block]
  set previous_net $start_net
  foreach inst $insts {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous_net
    set qn [$inst findITerm QN]
    set previous_net [$qn getNet]
    if { $previous_net == "NULL" } {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous_net
    }
  }
  return $previous_net
}

# Drives the output port from the chain's last net. The RTL ties the port
# low, so its tie cell and net are removed once nothing else reads them.
proc scan_drive_output { port_name last_net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    utl::error FLW 112 "no port $port_name"
  }
  set old_net [$bterm getNet]
  if { $old_net != "NULL" } {
    $bterm disconnect
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$old_net getBTerms]] == 0 } {
      foreach driver $drivers {
        set inputs 0
        foreach iterm [$driver getITerms] {
          if { [$iterm isInputSignal] } {
            incr inputs
          }
        }
        if { $inputs == 0 } {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $last_net
}

# One chain through the given flops, from one input port to one output port,
# both on the north or the south edge. Returns the flops' names in order.
proc scan_stitch_chain { flops scan_in_port scan_out_port row_height no_last } {
  set block [ord::get_db_block]
  if { [llength $flops] == 0 } {
    utl::error FLW 113 "no flops to stitch"
  }
  set in_box [[lindex [[$block findBTerm $scan_in_port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set from_north [expr { [$in_box yMin] > ([$core yMin] + [$core yMax]) / 2 }]

  set insts [scan_order_u $flops $row_height $from_north]
  set insts [scan_keep_off_end $insts $no_last]
  set last_net [scan_connect $insts [scan_port_net $block $scan_in_port]]
  scan_drive_output $scan_out_port $last_net

  set names {}
  foreach inst $insts {
    lappend names [$inst getName]
  }
  utl::info FLW 114 "scan stitch: one chain of [llength $names] flops, $scan_in_port to $scan_out_port"
  return $names
}

# Writes the chain's order, one flop a line, for the shift simulation.
proc scan_write_chain { names path } {
  set channel [open $path w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
}
