# Scan enable tree: buffers the scan enable port by location, in levels of at most max_fanout loads

# Splits items {iterm x y} into ceil(n / max_size) groups of nearly equal
# size, cutting each set across the longer side of its bounding box.
proc scan_enable_groups { items max_size } {
  set count [llength $items]
  set groups [expr { ($count + $max_size - 1) / $max_size }]
  if { $groups <= 1 } {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set x_span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set y_span [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $x_span >= $y_span ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $items]
  set first_groups [expr { $groups / 2 }]
  set cut [expr { $count * $first_groups / $groups }]
  return [concat \
    [scan_enable_groups [lrange $sorted 0 [expr { $cut - 1 }]] $max_size] \
    [scan_enable_groups [lrange $sorted $cut end] $max_size]]
}

proc scan_enable_centroid { group } {
  set x 0
  set y 0
  foreach item $group {
    set x [expr { $x + [lindex $item 1] }]
    set y [expr { $y + [lindex $item 2] }]
  }
  set count [llength $group]
  return [list [ord::dbu_to_microns [expr { $x / $count }]] \
    [ord::dbu_to_microns [expr { $y / $count }]]]
}

proc scan_enable_load_items { net } {
  set items {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend items [list $iterm $x $y]
  }
  return $items
}

# Each level groups the loads of the port's net and puts one buffer at the
# centroid of each group; the next level groups those buffers, until the port
# drives at most max_fanout of them.
proc scan_enable_tree { port_name buffer_cell max_fanout } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 121 "no net on port $port_name"
  }
  set net [$bterm getNet]

  set level 0
  set buffers 0
  while { 1 } {
    set items [scan_enable_load_items $net]
    if { [llength $items] <= $max_fanout } {
      break
    }
    set groups [scan_enable_groups $items $max_fanout]
    set index 0
    foreach group $groups {
      set pins {}
      foreach item $group {
        lappend pins [sta::db_to_sta_pin [lindex $item 0]]
      }
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -location [scan_enable_centroid $group] \
        -buffer_name "scan_enable_l${level}_${index}" \
        -net_name "scan_enable_l${level}_${index}"
      incr index
      incr buffers
    }
    incr level
  }
  utl::info FLW 122 "scan enable tree: $buffers buffers in $level levels on $port_name"
  return $buffers
}

# Puts delay cells between the scan enable port and its tree, beside the
# port: port, delay cells, a driver for the tree's first level, tree.
proc scan_enable_delay { port_name delay_cell delay_count driver_cell } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 123 "no net on port $port_name"
  }
  set net_name [[$bterm getNet] getName]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
  set cells [concat [list $driver_cell] [lrepeat $delay_count $delay_cell]]
  set index 0
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -location $location \
      -buffer_name "scan_enable_delay_${index}" -net_name "scan_enable_delay_${index}"
    incr index
  }
  utl::info FLW 124 "scan enable delay: $delay_count $delay_cell and $driver_cell after $port_name"
}
