# Clock of both levels after the tree is built: the partition clock pins balanced with each other and the top's flops, and the trunk brought to the planned arrival at the partition pins

source [file join [file dirname [info script]] clock_figures.tcl]

proc clock_is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc clock_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_centre { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# New clock nets take the clock's signal type and the rule of the net they
# were cut from, so that routing treats them as the tree; new cells are kept
# from later repairs.
proc clock_mark_new { inst rule } {
  set net [clock_output_net $inst]
  $net setSigType CLOCK
  if { $rule != "NULL" } {
    $net setNonDefaultRule $rule
  }
  set_dont_touch [get_cells [$inst getName]]
}

# The latest late arrival over the partition clock pins, nominal.
proc clock_latest_pin { scene pins clock_name } {
  estimate_parasitics -placement
  set latest 0.0
  foreach pin $pins {
    set arrival [clock_report_arrival $scene $pin $clock_name]
    if { [llength $arrival] != 2 } {
      utl::error FLW 991 "clock: no arrival at [get_full_name $pin]"
    }
    set latest [expr { max($latest, [lindex $arrival 1]) }]
  }
  return $latest
}

# Partition pins

# The partition clock pins grouped by the net that drives them: net -> pins.
proc band_pin_groups { pins } {
  set groups [dict create]
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend groups [$net getName] $pin
  }
  return $groups
}

# {pin arrival, partition flop arrival} of a group, as means over its pins;
# the partition's flops by its view, as in clock_figures.tcl.
proc band_group_arrival { scene pins clock_name table } {
  estimate_parasitics -placement
  set pin_sum 0.0
  set flop_sum 0.0
  foreach pin $pins {
    set late [lindex [clock_report_arrival $scene $pin $clock_name] 1]
    set inside [expr { [band_table_at $table [clock_pin_slew $scene $pin]] / 1.05 }]
    set pin_sum [expr { $pin_sum + $late }]
    set flop_sum [expr { $flop_sum + $late + $inside }]
  }
  set count [llength $pins]
  return [list [expr { $pin_sum / $count }] [expr { $flop_sum / $count }]]
}

# Puts a buffer of the given cell ahead of one group's pins, at their
# driver, and returns it.
proc band_group_delay { net_name pins master index } {
  set net [[ord::get_db_block] findNet $net_name]
  set driver [[clock_driver $net] getInst]
  set buffer [insert_buffer -buffer_cell $master -load_pins $pins \
    -location [clock_centre $driver] \
    -buffer_name "band_clock_${index}" -net_name "band_clock_${index}"]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

# Takes a group's buffer out again: its pins go back to the net above it.
proc band_group_undo { buffer net_name pins } {
  set net [[ord::get_db_block] findNet $net_name]
  set out [clock_output_net $buffer]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
}

# The driver of a group's net, if it is a buffer that drives the group and
# the lockup latches into it alone, so that another cell there moves no
# flop of the top.
proc band_group_leaf { net_name pins } {
  set net [[ord::get_db_block] findNet $net_name]
  set driver [clock_driver $net]
  if { $driver == "NULL" || ![clock_is_buffer [$driver getInst]] } {
    return "NULL"
  }
  foreach iterm [clock_loads $net] {
    set master [[$iterm getInst] getMaster]
    if { ![$master isBlock] && ![regexp {^D[HL]L} [$master getName]] } {
      return "NULL"
    }
  }
  return [$driver getInst]
}

# Every way to clock one group that is tried: as built, its leaf buffer of
# another cell, or one more buffer ahead of its pins. Each as
# {kind cell pin_arrival flop_arrival}.
proc band_group_options { net_name pins leaf_masters buffer_masters scene clock_name table } {
  set options [list [list none "" {*}[band_group_arrival $scene $pins $clock_name $table]]]
  set leaf [band_group_leaf $net_name $pins]
  if { $leaf != "NULL" } {
    set built [[$leaf getMaster] getName]
    foreach master $leaf_masters {
      $leaf swapMaster [[ord::get_db] findMaster $master]
      lappend options [list leaf $master {*}[band_group_arrival $scene $pins $clock_name $table]]
    }
    $leaf swapMaster [[ord::get_db] findMaster $built]
  }
  foreach master $buffer_masters {
    set buffer [band_group_delay $net_name $pins $master 0]
    lappend options [list buffer $master {*}[band_group_arrival $scene $pins $clock_name $table]]
    band_group_undo $buffer $net_name $pins
  }
  return $options
}

# The option of each group whose pin arrival comes nearest a target.
proc band_nearest { all_options target } {
  set chosen {}
  foreach options $all_options {
    set best [lindex $options 0]
    foreach option $options {
      if { abs([lindex $option 2] - $target) < abs([lindex $best 2] - $target) } {
        set best $option
      }
    }
    lappend chosen $best
  }
  return $chosen
}

# Of the choices, the worse of the pins' spread and the gap between the
# partitions' flops and their target, in ps.
proc band_score { chosen target } {
  set pins [lmap option $chosen { lindex $option 2 }]
  set flops [lmap option $chosen { lindex $option 3 }]
  set spread [expr { [tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins] }]
  set gap [expr { abs($target - [tcl::mathop::+ {*}$flops] / [llength $flops]) }]
  return [expr { max($spread, $gap) }]
}

# Balances the partition clock pins with each other and with the top's
# flops. The tree builder takes each partition's insertion from its slow
# view, whose tree paths carry the 5% late derate, so it clocks the top's
# flops ahead of the partitions' own. Each group of pins keeps its leaf, gets
# another cell there, or gets one more buffer; of the targets that the
# options give, the one with the smallest spread of the pins and gap to the
# target stands, and each group takes its option nearest it. The target is
# the top's flops' mean plus lead_ps: extracted after routing, the partition
# pins come out that much earlier against the top's flops than on the
# estimates here.
proc band_pin_balance { pins flops leaf_masters buffer_masters scene clock_name lib_file lead_ps } {
  set table [band_tree_table $lib_file max $clock_name]
  lassign [clock_report_spread $scene $flops $clock_name 1] count top_min top_mean top_max
  set top_mean [expr { $top_mean + $lead_ps }]
  set groups [band_pin_groups $pins]
  set all_options {}
  dict for {net_name group_pins} $groups {
    lappend all_options [band_group_options $net_name $group_pins $leaf_masters $buffer_masters \
      $scene $clock_name $table]
  }
  set before [band_score [lmap options $all_options { lindex $options 0 }] $top_mean]
  set best_score -1
  foreach options $all_options {
    foreach option $options {
      set score [band_score [band_nearest $all_options [lindex $option 2]] $top_mean]
      if { $best_score < 0 || $score < $best_score } {
        set best_score $score
        set best_target [lindex $option 2]
      }
    }
  }
  set index 0
  foreach {net_name group_pins} $groups option [band_nearest $all_options $best_target] {
    lassign $option kind master
    set names [join [lmap pin $group_pins { get_full_name $pin }] " "]
    set rule [[[ord::get_db_block] findNet $net_name] getNonDefaultRule]
    switch $kind {
      leaf {
        set leaf [band_group_leaf $net_name $group_pins]
        $leaf swapMaster [[ord::get_db] findMaster $master]
        set_dont_touch [get_cells [$leaf getName]]
      }
      buffer {
        clock_mark_new [band_group_delay $net_name $group_pins $master $index] $rule
        incr index
      }
    }
    utl::info FLW 992 [format "clock: %s at %.1f ps, %s %s" $names \
      [lindex [band_group_arrival $scene $group_pins $clock_name $table] 0] $kind $master]
  }
  utl::info FLW 995 [format "clock: partition pins and top flops within %.1f ps, %.1f as built" \
    $best_score $before]
}

# Lockup latches

# Each lockup latch into a partition goes onto the net that clocks the
# partition's pin. On a leaf of the top's flops it opened 200 ps after the
# partition's pin, and its half-period path into the partition's scan_in
# missed setup in func by up to 22 ps. From the partition's own net it still
# holds the top's last bit while clk_core is high, which is all it is for.
proc lockup_to_band_net { band_pins } {
  set block [ord::get_db_block]
  set moved 0
  foreach pin $band_pins {
    set band [[sta::sta_to_db_pin $pin] getInst]
    set latch [$block findInst "[$band getName]_scan_lockup"]
    if { $latch == "NULL" } {
      continue
    }
    set clock [$latch findITerm CLK]
    $clock disconnect
    $clock connect [[sta::sta_to_db_pin $pin] getNet]
    incr moved
  }
  utl::info FLW 990 "clock: $moved lockup latches on the nets of their partitions' clock pins"
}

# Trunk

# Where a clock net starts: its driving buffer, or the port for the port's
# own net.
proc clock_net_start { net } {
  set driver [clock_driver $net]
  if { $driver != "NULL" } {
    return [clock_centre [$driver getInst]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# The trunk: nets from the clock port on which one buffer drives the next,
# down to the first branch. Returns the longest of them, the one that runs
# down the centre channel. The port's own net counts too: where the tree
# builder branches right at its root buffer, it is the only one.
proc trunk_net { port_name } {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set best "NULL"
  set best_length -1
  while { 1 } {
    set loads [clock_loads $net]
    if { [llength $loads] != 1 } {
      break
    }
    set load [[lindex $loads 0] getInst]
    if { ![clock_is_buffer $load] } {
      break
    }
    lassign [clock_net_start $net] x0 y0
    lassign [clock_centre $load] x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $length > $best_length } {
      set best $net
      set best_length $length
    }
    set net [clock_output_net $load]
  }
  if { $best == "NULL" } {
    utl::error FLW 993 "clock: no trunk below $port_name"
  }
  return $best
}

# Puts count buffers of one cell on the trunk net, evenly spaced from its
# driver to its load, and returns them from the load upwards.
proc trunk_chain { net master count } {
  set load_iterm [lindex [clock_loads $net] 0]
  lassign [clock_net_start $net] x0 y0
  lassign [clock_centre [$load_iterm getInst]] x1 y1
  set chain {}
  set pin [sta::db_to_sta_pin $load_iterm]
  for { set i $count } { $i >= 1 } { incr i -1 } {
    set share [expr { double($i) / ($count + 1) }]
    set x [expr { $x0 + ($x1 - $x0) * $share }]
    set y [expr { $y0 + ($y1 - $y0) * $share }]
    set buffer [insert_buffer -buffer_cell $master -load_pins [list $pin] -location [list $x $y] \
      -buffer_name "clock_trunk_$i" -net_name "clock_trunk_$i"]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    lappend chain $inst
    set pin [sta::db_to_sta_pin [$inst findITerm A]]
  }
  return $chain
}

proc trunk_undo { chain net } {
  set load_iterm [lindex [clock_loads [clock_output_net [lindex $chain 0]]] 0]
  $load_iterm disconnect
  $load_iterm connect $net
  foreach inst $chain {
    set out [clock_output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}

# Delays the trunk so that the latest partition clock pin comes as near the
# target as the tries allow without passing it by more than tolerance: a
# chain of 1 to max_count buffers of each cell, evenly spaced along the
# trunk. Every sink of the clock moves by the same delay.
proc trunk_delay { port_name pins masters max_count target tolerance scene clock_name } {
  set net [trunk_net $port_name]
  set rule [$net getNonDefaultRule]
  set before [clock_latest_pin $scene $pins $clock_name]
  set best [list [expr { abs($target - $before) }] 0 ""]
  for { set count 1 } { $count <= $max_count } { incr count } {
    foreach master $masters {
      set chain [trunk_chain $net $master $count]
      set latest [clock_latest_pin $scene $pins $clock_name]
      trunk_undo $chain $net
      if { $latest > $target + $tolerance } {
        continue
      }
      if { abs($target - $latest) < [lindex $best 0] } {
        set best [list [expr { abs($target - $latest) }] $count $master]
      }
    }
  }
  lassign $best gap count master
  if { $count > 0 } {
    foreach inst [trunk_chain $net $master $count] {
      clock_mark_new $inst $rule
    }
  }
  set after [clock_latest_pin $scene $pins $clock_name]
  utl::info FLW 994 [format "clock: trunk %s with %d %s, latest partition pin from %.1f to %.1f ps against %.1f" \
    [$net getName] $count [expr { $master == "" ? "buffers" : $master }] $before $after $target]
}

# Leaves of the top's flops

# The top's flops grouped by the net that clocks them: net -> pins.
proc top_leaf_groups { flops } {
  set groups [dict create]
  foreach pin $flops {
    dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  return $groups
}

# {min max} of the late arrivals at a group's pins.
proc top_leaf_range { scene pins clock_name } {
  lassign [clock_report_spread $scene $pins $clock_name 1] count low mean high
  return [list $low $high]
}

# On the extracted layout, long branches of the tree come out up to 20 ps
# faster than the estimates that the tree was balanced on, and their flops
# fall behind the partitions' flop arrival. A leaf whose earliest flop lies
# more than tolerance ahead of the partitions' mean gets a weaker buffer of
# the same threshold voltage, the one that brings that flop nearest the mean
# while its latest stays within tolerance after it. Needs parasitics that
# stay as they are when a cell changes, as an extraction does.
proc top_leaf_trim { flops band_pins scene clock_name lib_file tolerance strengths } {
  set table [band_tree_table $lib_file max $clock_name]
  set bands [band_arrivals $scene $band_pins $clock_name $table 1.05]
  set band_mean [clock_report_mean [dict_values $bands flops_ps]]
  set trimmed 0
  dict for {net_name pins} [top_leaf_groups $flops] {
    lassign [top_leaf_range $scene $pins $clock_name] low high
    if { $low - $band_mean >= -$tolerance } {
      continue
    }
    set driver [clock_driver [[ord::get_db_block] findNet $net_name]]
    if { $driver == "NULL" } {
      continue
    }
    set leaf [$driver getInst]
    set built [[$leaf getMaster] getName]
    if { [$leaf isDoNotTouch] || ![regexp {^BUF(x[0-9a-z]+)_(ASAP7_75t_\w+)$} $built -> size flavour] } {
      continue
    }
    set best [list [expr { abs($low - $band_mean) }] $built $low]
    foreach weaker [lrange $strengths 0 [expr { [lsearch -exact $strengths $size] - 1 }]] {
      set master "BUF${weaker}_$flavour"
      $leaf swapMaster [[ord::get_db] findMaster $master]
      lassign [top_leaf_range $scene $pins $clock_name] try_low try_high
      if { $try_high - $band_mean <= $tolerance && abs($try_low - $band_mean) < [lindex $best 0] } {
        set best [list [expr { abs($try_low - $band_mean) }] $master $try_low]
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    if { [lindex $best 1] != $built } {
      incr trimmed
    }
    utl::info FLW 978 [format "clock: leaf %s (%d flops) from %.1f to %.1f ps against the partitions' %.1f, %s" \
      [$leaf getName] [llength $pins] $low [lindex $best 2] $band_mean [lindex $best 1]]
  }
  return $trimmed
}
