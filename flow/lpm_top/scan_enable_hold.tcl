# Hold of scan_en in shift: delay cells between the port and its tree, as many as the shift constraints ask for

# The worst hold slack of the paths from a port in a scene, or {} if none.
proc port_hold_slack { port_name scene } {
  set paths [find_timing_paths -from [get_ports $port_name] -path_delay min -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

proc port_worst_hold { port_name scenes } {
  set worst {}
  foreach scene $scenes {
    set slack [port_hold_slack $port_name $scene]
    if { $slack != {} && ($worst == {} || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

# The buffers and delay cells of a port's tree.
proc port_tree_cells { port_name } {
  set cells {}
  set queue [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        continue
      }
      lappend cells [$inst getName]
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $cells
}

# A buffer midway to each load of a port's tree that lies further than
# max_distance (microns, along x and y) from its driver. Repairs leave the
# nets of a port under case analysis as they are, so the tree that placement
# built keeps a few loads far out: one clock gate's test enable sat 200 um
# from its driver, with 380 ps of slew against the limit of 320 once routed.
proc port_tree_far_loads { port_name max_distance buffer_cell } {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  foreach name [port_tree_cells $port_name] {
    lappend nets [[[$block findInst $name] findITerm Y] getNet]
  }
  set count 0
  foreach net $nets {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] ok x0 y0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if { [ord::dbu_to_microns [expr { abs($x - $x0) + abs($y - $y0) }]] <= $max_distance } {
        continue
      }
      set middle [list [ord::dbu_to_microns [expr { ($x + $x0) / 2 }]] \
        [ord::dbu_to_microns [expr { ($y + $y0) / 2 }]]]
      insert_buffer -buffer_cell $buffer_cell -load_pins [list [sta::db_to_sta_pin $iterm]] \
        -location $middle \
        -buffer_name "scan_enable_far_${count}" -net_name "scan_enable_far_${count}"
      incr count
    }
  }
  utl::info FLW 979 "scan enable: $count loads further than $max_distance um from their driver get a buffer midway"
}

# In shift, scan_en has a budget against each clock, and both clocks run at
# the same period, so the early tree of clk_mgmt launches it into the late
# tree of clk_core. Delay cells beside the port, one at a time, until its
# hold slack at every corner reaches the margin. Shift runs at 100 MHz, so
# the setup side has nanoseconds to spare. Func holds scan_en at 0 and never
# sees these paths, so its repairs would resize or remove the tree's
# buffers: they are kept as they stand. The session's constraints are func
# again at the end, read under the caller's ::dsp_hold_corner, so that the
# DSP outputs keep the fast corner's D on their hold side. Shift has no D.
proc scan_enable_hold { port_name delay_cell max_cells margin shift_sdc func_sdc } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]

  unset_case_analysis [get_ports $port_name]
  source $shift_sdc
  estimate_parasitics -placement
  set before [port_worst_hold $port_name $::env(CORNERS)]
  set slack $before
  set count 0
  while { $slack != {} && $slack < $margin && $count < $max_cells } {
    set net [[$bterm getNet] getName]
    insert_buffer -buffer_cell $delay_cell -net [get_nets $net] -location $location \
      -buffer_name "scan_enable_hold_${count}" -net_name "scan_enable_hold_${count}"
    incr count
    estimate_parasitics -placement
    set slack [port_worst_hold $port_name $::env(CORNERS)]
  }
  source $func_sdc
  estimate_parasitics -placement
  set_dont_touch [get_cells [port_tree_cells $port_name]]

  if { $slack == {} } {
    utl::error FLW 996 "scan enable hold: no timed path from $port_name in shift"
  }
  utl::info FLW 997 [format "scan enable hold: %d %s after %s, shift hold from %.1f to %.1f ps" \
    $count $delay_cell $port_name $before $slack]
  if { $slack < $margin } {
    utl::warn FLW 998 [format "scan enable hold: %.1f ps after %d cells, under the margin of %.1f ps" \
      $slack $count $margin]
  }
}
