# SRAM clock pins: taken off the clock before the tree is built, hung on the register tree after it

# Disconnects the clock pin of every macro from its net and returns them as
# {instance pin net} names.
proc sram_clock_disconnect { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isClocked] || $net == "NULL" } {
        continue
      }
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 171 "sram clock: [llength $pins] macro clock pins taken off the clock"
  return $pins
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

# The leaf nets of the ungated tree below a net: nets reached through
# buffers and inverters alone that drive register clock pins. Clock gates end
# the search, since an SRAM clock must not be gated.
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

proc sram_clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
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

# Hangs each saved SRAM clock pin on the register tree. The pin gets a buffer
# of its own, of the same cell as the nearest leaf driver and fed from that
# driver's input net, so that it sits at the level of the flops' clusters.
# Returns {buffer pin} names.
proc sram_clock_hang { pins } {
  set block [ord::get_db_block]
  set index 0
  set hung {}
  foreach item $pins {
    lassign $item inst_name pin_name net_name
    set root [$block findNet $net_name]
    if { $root == "NULL" } {
      utl::error FLW 172 "sram clock: no net $net_name for $inst_name/$pin_name"
    }
    set leaves [sram_clock_leaf_nets $root]
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [sram_clock_centre [$iterm getBBox]] x y
    set leaf [sram_clock_nearest_leaf $leaves $x $y]
    if { $leaf == "NULL" } {
      utl::error FLW 173 "sram clock: no buffered leaf net below $net_name"
    }
    set leaf_driver [[sram_clock_driver $leaf] getInst]
    set parent [sram_clock_input_net $leaf_driver]
    $iterm connect $parent
    set pin [sta::db_to_sta_pin $iterm]
    set buffer [insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "sram_clock_${index}" -net_name "sram_clock_${index}"]
    lappend hung [list [get_full_name $buffer] "$inst_name/$pin_name"]
    utl::info FLW 174 [format "sram clock: %s/%s below %s, beside %s (%s)" \
      $inst_name $pin_name [$parent getName] [$leaf_driver getName] \
      [[$leaf_driver getMaster] getName]]
    incr index
  }
  return $hung
}

proc sram_clock_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  utl::error FLW 175 "sram clock: [$inst getName] has no input net"
}

proc sram_clock_late_arrival { scene pin clock_name } {
  estimate_parasitics -placement
  set arrival [clock_report_arrival $scene $pin $clock_name]
  if { [llength $arrival] != 2 } {
    utl::error FLW 176 "sram clock: no arrival at [get_full_name $pin]"
  }
  return [lindex $arrival 1]
}

proc sram_clock_move { inst x y } {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

proc sram_clock_set_master { inst master_name } {
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# One try: the SRAM pin's late arrival with the given cells and the first
# buffer's place; a first buffer of "" means the last buffer alone.
proc sram_clock_try { try last first scene pin clock_name } {
  lassign $try first_master first_x first_y last_master
  sram_clock_set_master $last $last_master
  if { $first_master != "" } {
    sram_clock_set_master $first $first_master
    sram_clock_move $first $first_x $first_y
  }
  return [sram_clock_late_arrival $scene $pin $clock_name]
}

# Puts a first buffer ahead of the last one: fed from the net above the
# last one's input net, driving the last one's input.
proc sram_clock_add_first { last grand index } {
  set input_pin [sta::db_to_sta_pin [$last findITerm A]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $input_pin] \
    -buffer_name "sram_clock_first_${index}" -net_name "sram_clock_first_${index}"
  set first [[sram_clock_driver [sram_clock_input_net $last]] getInst]
  set first_input [$first findITerm A]
  $first_input disconnect
  $first_input connect $grand
  return $first
}

proc sram_clock_remove_first { first last parent } {
  set net [sram_clock_output_net $first]
  set last_input [$last findITerm A]
  $last_input disconnect
  $last_input connect $parent
  odb::dbInst_destroy $first
  odb::dbNet_destroy $net
}

proc sram_clock_best { best try arrival target } {
  set gap [expr { abs($arrival - $target) }]
  if { [llength $best] == 0 || $gap < [lindex $best 0] } {
    return [list $gap $try $arrival]
  }
  return $best
}

# The first buffer's places: at the driver of the last buffer's input net,
# and halfway from there to the last buffer.
proc sram_clock_first_places { parent_driver last } {
  lassign [sram_clock_centre [$parent_driver getBBox]] from_x from_y
  lassign [sram_clock_centre [$last getBBox]] to_x to_y
  return [list [list $from_x $from_y] \
    [list [expr { ($from_x + $to_x) / 2 }] [expr { ($from_y + $to_y) / 2 }]]]
}

# Balances each SRAM clock pin with the flops. Its last buffer sits at the
# pin, fed from the net above the nearest leaf driver. A first buffer one
# level higher may feed it, at the place of that net's driver or halfway to
# the pin. Of these and of the cells in last_masters and first_masters, the
# try whose late arrival at the pin comes nearest the flops' mean late
# arrival in the scene stands. Needs clock_report.tcl.
proc sram_clock_balance { hung last_masters first_masters scene clock_name } {
  set block [ord::get_db_block]
  lassign [clock_report_sinks $clock_name] flops macros
  estimate_parasitics -placement
  lassign [clock_report_spread $scene $flops $clock_name 1] count flop_min target flop_max
  set index 0
  foreach item $hung {
    lassign $item last_name pin_name
    set last [$block findInst $last_name]
    set pin [get_pins $pin_name]
    set parent [sram_clock_input_net $last]
    set parent_driver [[sram_clock_driver $parent] getInst]
    set best {}
    foreach master_name $last_masters {
      set try [list "" 0 0 $master_name]
      set arrival [sram_clock_try $try $last "NULL" $scene $pin $clock_name]
      set best [sram_clock_best $best $try $arrival $target]
    }
    if { [sram_clock_is_tree_cell $parent_driver] } {
      set grand [sram_clock_input_net $parent_driver]
      set first [sram_clock_add_first $last $grand $index]
      foreach place [sram_clock_first_places $parent_driver $last] {
        foreach first_master $first_masters {
          foreach master_name $last_masters {
            set try [list $first_master {*}$place $master_name]
            set arrival [sram_clock_try $try $last $first $scene $pin $clock_name]
            set best [sram_clock_best $best $try $arrival $target]
          }
        }
      }
      if { [lindex $best 1 0] == "" } {
        sram_clock_remove_first $first $last $parent
        set first "NULL"
      }
    } else {
      set first "NULL"
    }
    lassign $best gap try
    set arrival [sram_clock_try $try $last $first $scene $pin $clock_name]
    set first_cell [expr { [lindex $try 0] == "" ? "none" : [lindex $try 0] }]
    utl::info FLW 177 [format "sram clock: %s at %.1f ps by %s, first buffer %s; flops' mean %.1f ps" \
      $pin_name $arrival [lindex $try 3] $first_cell $target]
    incr index
  }
  estimate_parasitics -placement
}
