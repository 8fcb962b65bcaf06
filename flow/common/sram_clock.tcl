# SRAM clock pins: each behind its own clock gate, whose clock input is taken off the clock before the tree is built and hung on the register tree after it, with a clock buffer at the pin

# {gate net macro pin} names of each macro clock pin: the clock gate that
# drives the pin and the clock net at the gate's clock input.
proc sram_clock_gates { } {
  set items {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isClocked] || $net == "NULL" } {
        continue
      }
      set driver [sram_clock_driver $net]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if { $driver == "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] } {
        utl::error FLW 170 "sram clock: $pin_name is not driven by a clock gate"
      }
      set gate [$driver getInst]
      set clock_net [[$gate findITerm CLK] getNet]
      if { $clock_net == "NULL" } {
        utl::error FLW 178 "sram clock: the gate [$gate getName] of $pin_name has no clock"
      }
      lappend items [list [$gate getName] [$clock_net getName] [$inst getName] \
        [[$iterm getMTerm] getName]]
    }
  }
  return $items
}

# Takes the clock input of each SRAM's gate off its net, so that the tree
# builder neither balances the pin nor builds a branch for it.
proc sram_clock_disconnect { } {
  set items [sram_clock_gates]
  set block [ord::get_db_block]
  foreach item $items {
    lassign $item gate_name
    [[$block findInst $gate_name] findITerm CLK] disconnect
  }
  utl::info FLW 171 "sram clock: [llength $items] SRAM clock gates taken off the clock"
  return $items
}

proc sram_clock_is_tree_cell { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match INV* $name] \
    || [string match CKINV* $name] }]
}

proc sram_clock_is_register_pin { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || [string match ICG* [$master getName]] } {
    return 0
  }
  return [$iterm isClocked]
}

proc sram_clock_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc sram_clock_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  utl::error FLW 175 "sram clock: [$inst getName] has no input net"
}

proc sram_clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# The leaf nets of the ungated tree below a net: nets reached through
# buffers and inverters alone that drive register clock pins. Other clock
# gates end the search.
proc sram_clock_leaf_nets { root_net } {
  set leaves {}
  set queue [list $root_net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [sram_clock_is_register_pin $iterm] } {
        set is_leaf 1
      } elseif { [sram_clock_is_tree_cell [$iterm getInst]] } {
        set next [sram_clock_output_net [$iterm getInst]]
        if { $next != "NULL" } {
          lappend queue $next
        }
      }
    }
    if { $is_leaf } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc sram_clock_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The leaf net whose driver is nearest to the given point (database units).
proc sram_clock_nearest_leaf { leaves x y } {
  set best "NULL"
  set best_distance -1
  foreach net $leaves {
    set driver [sram_clock_driver $net]
    if { $driver == "NULL" || ![sram_clock_is_tree_cell [$driver getInst]] } {
      continue
    }
    lassign [sram_clock_centre [[$driver getInst] getBBox]] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The nets above a leaf net, nearest first, up to the given number of
# levels, through tree cells only.
proc sram_clock_taps { leaf levels } {
  set taps {}
  set net $leaf
  for { set level 0 } { $level < $levels } { incr level } {
    set driver [sram_clock_driver $net]
    if { $driver == "NULL" || ![sram_clock_is_tree_cell [$driver getInst]] } {
      break
    }
    set net [sram_clock_input_net [$driver getInst]]
    lappend taps $net
  }
  return $taps
}

proc sram_clock_move { inst x y } {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

proc sram_clock_connect_gate { gate net } {
  set clock_input [$gate findITerm CLK]
  if { [$clock_input getNet] != "NULL" } {
    $clock_input disconnect
  }
  $clock_input connect $net
}

# Hangs each SRAM's gate on the register tree: its clock input on the net
# one level above the leaf driver nearest the pin, through a feed buffer,
# the gate beside the pin, and a buffer between the gate and the pin, since
# the gate's cell alone cannot drive the pin within the slew limit. Returns
# {gate feed buffer pin leaf} names.
proc sram_clock_hang { items buffer_master } {
  set block [ord::get_db_block]
  set index 0
  set hung {}
  foreach item $items {
    lassign $item gate_name net_name inst_name pin_name
    set root [$block findNet $net_name]
    if { $root == "NULL" } {
      utl::error FLW 172 "sram clock: no net $net_name for $inst_name/$pin_name"
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [sram_clock_centre [$iterm getBBox]] x y
    set leaf [sram_clock_nearest_leaf [sram_clock_leaf_nets $root] $x $y]
    if { $leaf == "NULL" } {
      utl::error FLW 173 "sram clock: no buffered leaf net below $net_name"
    }
    set taps [sram_clock_taps $leaf 1]
    if { [llength $taps] == 0 } {
      utl::error FLW 179 "sram clock: no net above the leaf [$leaf getName]"
    }
    set gate [$block findInst $gate_name]
    sram_clock_connect_gate $gate [lindex $taps 0]
    sram_clock_move $gate $x $y
    set pin [sta::db_to_sta_pin $iterm]
    set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "sram_clock_${index}" -net_name "sram_clock_${index}"]
    set gate_clock [sta::db_to_sta_pin [$gate findITerm CLK]]
    set feed [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $gate_clock] \
      -buffer_name "sram_clock_feed_${index}" -net_name "sram_clock_feed_${index}"]
    lappend hung [list $gate_name [get_full_name $feed] [get_full_name $buffer] \
      "$inst_name/$pin_name" [$leaf getName]]
    utl::info FLW 174 [format "sram clock: %s/%s through %s below %s" \
      $inst_name $pin_name $gate_name [[lindex $taps 0] getName]]
    incr index
  }
  return $hung
}

proc sram_clock_late_arrival { scene pin clock_name } {
  estimate_parasitics -placement
  set arrival [clock_report_arrival $scene $pin $clock_name]
  if { [llength $arrival] != 2 } {
    utl::error FLW 176 "sram clock: no arrival at [get_full_name $pin]"
  }
  return [lindex $arrival 1]
}

proc sram_clock_set_master { inst master_name } {
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# One try {tap feed_master feed_x feed_y gate_x gate_y buffer_master}: the
# gate's clock input on the tap net, directly for a feed master of "", or
# else through the feed buffer at its place, the gate at its place and the
# buffer at the pin of the given cell. Returns {pin_arrival sibling_arrival}:
# the late arrival at the pin and at the tap net's sibling pin.
proc sram_clock_try { try gate feed buffer sibling scene pin clock_name } {
  lassign $try tap feed_master feed_x feed_y gate_x gate_y buffer_master
  set feed_input [$feed findITerm A]
  set feed_net [sram_clock_output_net $feed]
  if { [$feed_input getNet] != "NULL" } {
    $feed_input disconnect
  }
  if { $feed_master == "" } {
    sram_clock_connect_gate $gate $tap
  } else {
    $feed_input connect $tap
    sram_clock_connect_gate $gate $feed_net
    sram_clock_set_master $feed $feed_master
    sram_clock_move $feed $feed_x $feed_y
  }
  sram_clock_move $gate $gate_x $gate_y
  sram_clock_set_master $buffer $buffer_master
  set arrival [sram_clock_late_arrival $scene $pin $clock_name]
  set sibling_arrival 0.0
  if { $sibling != "NULL" } {
    set sibling_arrival [lindex [clock_report_arrival $scene $sibling $clock_name] 1]
  }
  return [list $arrival $sibling_arrival]
}

# A load pin of the tap net other than the gate and the feed buffer, whose
# arrival shows what the gate's branch costs the registers beside it.
proc sram_clock_sibling { tap gate feed } {
  foreach iterm [$tap getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && $inst != $gate && $inst != $feed } {
      return [sta::db_to_sta_pin $iterm]
    }
  }
  return "NULL"
}

# The cost of a try: its distance from the flops' mean at the pin, plus
# twice the delay that it adds to the registers beside it on the tap net.
proc sram_clock_best { best try arrivals target sibling_base } {
  lassign $arrivals arrival sibling_arrival
  set cost [expr { abs($arrival - $target) + 2.0 * max(0.0, $sibling_arrival - $sibling_base) }]
  if { [llength $best] == 0 || $cost < [lindex $best 0] } {
    return [list $cost $try $arrival]
  }
  return $best
}

# The sibling pin's late arrival with the gate and the feed buffer off the
# tree.
proc sram_clock_sibling_base { sibling gate feed scene clock_name } {
  foreach iterm [list [$feed findITerm A] [$gate findITerm CLK]] {
    if { [$iterm getNet] != "NULL" } {
      $iterm disconnect
    }
  }
  if { $sibling == "NULL" } {
    return 0.0
  }
  estimate_parasitics -placement
  return [lindex [clock_report_arrival $scene $sibling $clock_name] 1]
}

proc sram_clock_remove_feed { feed gate tap } {
  set net [sram_clock_output_net $feed]
  sram_clock_connect_gate $gate $tap
  odb::dbInst_destroy $feed
  odb::dbNet_destroy $net
}

# Balances each SRAM clock pin with the flops. The gate's clock input may
# sit one to three levels above the leaf driver nearest the pin, directly or
# through a feed buffer beside the tap net's driver; the gate beside the pin
# or halfway to it; the buffer at the pin any of buffer_masters. Of these
# tries, the one whose late arrival at the pin comes nearest the flops' mean
# late arrival in the scene, with the least delay added to the tap net's
# other loads, stands. The other scenes' arrivals are reported beside it.
# Needs clock_report.tcl.
proc sram_clock_balance { hung feed_masters buffer_masters scenes clock_name } {
  set block [ord::get_db_block]
  set scene [lindex $scenes 0]
  lassign [clock_report_sinks $clock_name] flops macros
  estimate_parasitics -placement
  set targets {}
  foreach other $scenes {
    lassign [clock_report_spread $other $flops $clock_name 1] count flop_min mean flop_max
    dict set targets $other $mean
  }
  set target [dict get $targets $scene]
  foreach item $hung {
    lassign $item gate_name feed_name buffer_name pin_name leaf_name
    set gate [$block findInst $gate_name]
    set feed [$block findInst $feed_name]
    set buffer [$block findInst $buffer_name]
    set pin [get_pins $pin_name]
    lassign [sram_clock_centre [[sta::sta_to_db_pin $pin] getBBox]] pin_x pin_y
    set best {}
    foreach tap [sram_clock_taps [$block findNet $leaf_name] 3] {
      lassign [sram_clock_centre [[[sram_clock_driver $tap] getInst] getBBox]] tap_x tap_y
      set half_x [expr { ($tap_x + $pin_x) / 2 }]
      set half_y [expr { ($tap_y + $pin_y) / 2 }]
      set sibling [sram_clock_sibling $tap $gate $feed]
      set sibling_base [sram_clock_sibling_base $sibling $gate $feed $scene $clock_name]
      foreach feed_master [concat [list ""] $feed_masters] {
        foreach place [list [list $pin_x $pin_y] [list $half_x $half_y]] {
          foreach buffer_master $buffer_masters {
            set try [list $tap $feed_master $tap_x $tap_y {*}$place $buffer_master]
            set arrivals [sram_clock_try $try $gate $feed $buffer $sibling $scene $pin $clock_name]
            set best [sram_clock_best $best $try $arrivals $target $sibling_base]
          }
        }
      }
    }
    lassign $best cost try
    sram_clock_try $try $gate $feed $buffer "NULL" $scene $pin $clock_name
    if { [lindex $try 1] == "" } {
      sram_clock_remove_feed $feed $gate [lindex $try 0]
    }
    set arrival [sram_clock_late_arrival $scene $pin $clock_name]
    set others {}
    foreach other [lrange $scenes 1 end] {
      set late [lindex [clock_report_arrival $other $pin $clock_name] 1]
      lappend others [format "%s %.1f ps (flops' mean %.1f ps)" $other $late [dict get $targets $other]]
    }
    set feed_cell [expr { [lindex $try 1] == "" ? "no feed buffer" : "feed [lindex $try 1]" }]
    utl::info FLW 177 [format "sram clock: %s at %.1f ps through %s on %s, %s, %s at the pin; flops' mean %.1f ps; %s" \
      $pin_name $arrival $gate_name [[lindex $try 0] getName] $feed_cell [lindex $try 6] $target \
      [join $others {, }]]
  }
  estimate_parasitics -placement
}
