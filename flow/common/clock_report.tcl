# Clock insertion and skew of one clock: arrivals at the flops' and the SRAMs' clock pins, by scene

# The rising-edge arrival {early late} at a pin, from the report of the
# timer, or {} where the clock does not reach it.
proc clock_report_arrival { scene pin clock_name } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if { $at < 0 } {
    return {}
  }
  set rest [string range $text [expr { $at + [string length $head] }] end]
  if { [scan $rest %f:%f early late] != 2 } {
    return {}
  }
  return [list $early $late]
}

proc clock_report_is_gate { cell } {
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if { [sta::is_clock $out] } {
      return 1
    }
  }
  return 0
}

proc clock_report_is_block { cell } {
  return [expr { [get_property $cell is_macro] || [get_property $cell is_memory] }]
}

# The clock pins of every block instance (the SRAMs), from the database.
proc clock_report_block_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isClocked] } {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

# The clock pins of the clock's edge-triggered sinks, as {flops macros}.
# Clock gates are no sinks.
proc clock_report_sinks { clock_name } {
  set flops {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { ![clock_report_is_block $cell] && ![clock_report_is_gate $cell] } {
      lappend flops $pin
    }
  }
  return [list $flops [clock_report_block_pins]]
}

proc clock_report_mean { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# {count min mean max} of the late (side 1) or early (side 0) arrivals.
proc clock_report_spread { scene pins clock_name side } {
  set values {}
  foreach pin $pins {
    set arrival [clock_report_arrival $scene $pin $clock_name]
    if { [llength $arrival] == 2 } {
      lappend values [lindex $arrival $side]
    }
  }
  if { [llength $values] == 0 } {
    return [list 0 0.0 0.0 0.0]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [clock_report_mean $values] [tcl::mathfunc::max {*}$values]]
}

# Pins whose late arrival lies furthest from the mean, for the report.
proc clock_report_extremes { scene pins clock_name count } {
  set ranked {}
  foreach pin $pins {
    set arrival [clock_report_arrival $scene $pin $clock_name]
    if { [llength $arrival] == 2 } {
      lappend ranked [list [lindex $arrival 1] [get_full_name $pin]]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  return [list [lrange $ranked 0 [expr { $count - 1 }]] \
    [lrange $ranked end-[expr { $count - 1 }] end]]
}

# The clock gate whose branch holds a clock pin, or "ungated": the clock
# net is traced back through buffers and inverters.
proc clock_report_gate_of { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "NULL" } {
      return ungated
    }
    set master_name [[$driver getMaster] getName]
    if { [string match ICG* $master_name] } {
      return [$driver getName]
    }
    set net "NULL"
    foreach candidate [$driver getITerms] {
      if { [$candidate isInputSignal] && [$candidate getNet] != "NULL" } {
        set net [$candidate getNet]
      }
    }
  }
  return ungated
}

# {gate {count mean}} of the late arrivals of the pins, by clock gate.
proc clock_report_by_gate { scene pins clock_name } {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_report_arrival $scene $pin $clock_name]
    if { [llength $arrival] == 2 } {
      dict lappend arrivals [clock_report_gate_of $pin] [lindex $arrival 1]
    }
  }
  set found {}
  dict for {gate values} $arrivals {
    dict set found $gate [list [llength $values] [clock_report_mean $values]]
  }
  return $found
}
