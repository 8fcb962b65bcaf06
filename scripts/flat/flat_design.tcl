# Procedures of the flat stages: read both levels with their parasitics and constraints, one corner a session

# A failed input ends the session with exit status 1, so make stops.
proc flat_fail { message } {
  puts "FLAT-ERROR: $message"
  exit 1
}

# A required setting from the environment; make passes every input this way.
proc flat_setting { name } {
  if { ![info exists ::env($name)] } {
    flat_fail "setting $name is not given"
  }
  return $::env($name)
}

proc flat_require_files { files } {
  foreach file $files {
    if { ![file isfile $file] || [file size $file] == 0 } {
      flat_fail "input $file is missing or empty"
    }
  }
}

proc flat_read_liberty { files } {
  flat_require_files $files
  foreach file $files {
    if { [catch { read_liberty $file } message] } {
      flat_fail "can't read $file: $message"
    }
  }
}

# The partition's netlist is read ahead of the top's, which only instantiates it.
proc flat_link { netlists top } {
  flat_require_files $netlists
  foreach netlist $netlists {
    if { [catch { read_verilog $netlist } message] } {
      flat_fail "can't read $netlist: $message"
    }
  }
  if { [catch { link_design $top } message] } {
    flat_fail "can't link $top: $message"
  }
  if { [llength [get_cells -quiet *]] == 0 } {
    flat_fail "$top has no instances after linking"
  }
}

# Instances of the partition in the top, by name. An instance that holds no
# cells was linked as a black box, which would leave a level untimed.
proc flat_block_instances { top block } {
  if { $top eq $block } {
    return {}
  }
  set names {}
  foreach cell [get_cells -quiet *] {
    if { [get_property $cell ref_name] eq $block } {
      lappend names [get_full_name $cell]
    }
  }
  if { [llength $names] == 0 } {
    flat_fail "$top holds no instance of $block"
  }
  foreach name $names {
    if { [llength [get_cells -quiet $name/*]] == 0 } {
      flat_fail "$name ($block) holds no cells: its netlist was not linked"
    }
  }
  return $names
}

# The top's parasitics, then the partition's under each instance.
proc flat_read_parasitics { spef block_spef instances } {
  flat_require_files [list $spef]
  if { [catch { read_spef $spef } message] } {
    flat_fail "can't read $spef: $message"
  }
  if { [llength $instances] == 0 } {
    return
  }
  flat_require_files [list $block_spef]
  foreach name $instances {
    if { [catch { read_spef -path $name $block_spef } message] } {
      flat_fail "can't read $block_spef for $name: $message"
    }
  }
}

# Drivers that the timer lists as wholly or partly without parasitics. A net
# with no load (an unused adder output, an unread input port) is never
# extracted and does not count. A name that can't be found again counts, so
# a fault is never hidden.
proc flat_driver_loads { name } {
  set driver [get_pins -quiet $name]
  if { [llength $driver] == 0 && [llength [get_ports -quiet $name]] == 1 } {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  if { [llength $driver] != 1 } {
    return -1
  }
  set net [get_nets -quiet -of_objects $driver]
  if { [llength $net] != 1 } {
    return 0
  }
  set loads 0
  foreach object [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    if { [get_full_name $object] ne $name } {
      incr loads
    }
  }
  return $loads
}

proc flat_unannotated_nets { } {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set count 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set loads [flat_driver_loads $name]
    if { $loads < 0 } {
      puts "unannotated driver $name (not found again)"
      incr count
    } elseif { $loads > 0 } {
      puts "unannotated driver $name with $loads loads"
      incr count
    }
  }
  return $count
}

# The committed constraints, read as sign-off reads them behind a built tree.
# They run Tcl of their own, so they are sourced at the global level.
proc flat_constrain { sdc } {
  flat_require_files [list $sdc]
  set ::clock_tree_built 1
  if { [catch { uplevel #0 [list source $sdc] } message] } {
    flat_fail "constraints $sdc: $message"
  }
  set_propagated_clock [all_clocks]
}

# The level of a pin: a partition instance, or the top. Top ports belong to
# the top. Where the partition is timed alone, its cells are its own level
# and its ports stand for the top.
proc flat_level { name instances top } {
  set slash [string first / $name]
  if { $slash < 0 } {
    return top
  }
  set first [string range $name 0 [expr { $slash - 1 }]]
  if { $first in $instances } {
    return $first
  }
  if { [llength $instances] == 0 } {
    return $top
  }
  return top
}

# Every step of a session reads the design the same way.
proc flat_load { } {
  set top [flat_setting FLAT_TOP]
  set block [flat_setting FLAT_BLOCK]
  flat_read_liberty [flat_setting FLAT_LIBERTY]
  flat_link [flat_setting FLAT_NETLISTS] $top
  set instances [flat_block_instances $top $block]
  flat_read_parasitics [flat_setting FLAT_SPEF] [flat_setting FLAT_BLOCK_SPEF] $instances
  return $instances
}
