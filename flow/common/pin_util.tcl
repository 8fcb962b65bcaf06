# Pin helpers: expand port names, constrain them to a stretch of an edge, fix and check them

proc pin_bit_index { name } {
  if { [regexp {\[([0-9]+)\]$} $name -> index] } {
    return $index
  }
  return -1
}

proc pin_compare_bits { a b } {
  return [expr { [pin_bit_index $a] - [pin_bit_index $b] }]
}

# The bit-level port names of the given ports, each bus in bit order.
proc pin_bus_bits { base } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { $name == $base || [string match "${base}\\\[*\\\]" $name] } {
      lappend bits $name
    }
  }
  if { [llength $bits] == 0 } {
    utl::error FLW 151 "no port $base"
  }
  return [lsort -command pin_compare_bits $bits]
}

proc pin_names { bases } {
  set names {}
  foreach base $bases {
    set names [concat $names [pin_bus_bits $base]]
  }
  return $names
}

# Constrains the ports to the stretch x0 + inset .. x1 (microns) of an edge
# and keeps each bus together, in bit order.
proc pin_region { edge x0 inset x1 args } {
  set names [pin_names $args]
  set from [format %.3f [expr { $x0 + $inset }]]
  set to [format %.3f $x1]
  if { $to <= $from } {
    utl::error FLW 152 "no room on the $edge edge for $args"
  }
  set_io_pin_constraint -pin_names $names -region "${edge}:${from}-${to}"
  foreach base $args {
    set bits [pin_bus_bits $base]
    if { [llength $bits] > 1 } {
      set_io_pin_constraint -pin_names $bits -group -order
    }
  }
}

# Fixes every placed pin, so that later pin placement leaves it.
proc pin_fix_all { } {
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
}

# Fails if a port has no pin on the given edge of the die.
proc pin_check_edge { edge names } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set wrong {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    set on_edge 0
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      switch $edge {
        top { set on_edge [expr { [$box yMax] == [$die yMax] }] }
        bottom { set on_edge [expr { [$box yMin] == [$die yMin] }] }
        left { set on_edge [expr { [$box xMin] == [$die xMin] }] }
        right { set on_edge [expr { [$box xMax] == [$die xMax] }] }
      }
    }
    if { !$on_edge } {
      lappend wrong $name
    }
  }
  if { [llength $wrong] > 0 } {
    utl::error FLW 153 "pins off the $edge edge: [lrange $wrong 0 9]"
  }
  utl::info FLW 154 "pins: [llength $names] on the $edge edge"
}
