# After detailed route of lpm_top: setup and hold repair on the extracted layout, the changed nets routed again

# The estimates before routing come within a few ps of the extraction, and
# the repairs on them leave some ends at zero: hold at FF on the scan and
# ingress inputs, setup on the lockup latches into the partitions. Those are
# repaired once more on the extraction, aiming at 5 ps of hold and setup.
set route_setup_margin 5.0
set route_hold_margin 5.0

source [file join [file dirname [info script]] clock_trunk.tcl]

# The extraction reaches the timer through a SPEF file, as in the final report.
proc route_extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
}

# Each instance's cell and place, and each pin's net, by name.
proc route_snapshot { } {
  set places [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set places $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets "$name/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  return [list $places $nets]
}

# Signal nets that a change touched: a pin of theirs is new, on another net,
# or on a cell that was moved or changed.
proc route_changed_nets { snapshot } {
  lassign $snapshot places nets
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set moved [expr { ![dict exists $places $name] || [dict get $places $name] != $place }]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      set key "$name/[[$iterm getMTerm] getName]"
      if { $moved || ![dict exists $nets $key] || [dict get $nets $key] != [$net getName] } {
        dict set changed [$net getName] $net
      }
    }
  }
  return [dict values $changed]
}

# Pins over their slew limit in any scene, from the timer's report.
proc route_slew_pins { } {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# The next stronger buffer of the same threshold voltage, or "".
proc route_stronger_buffer { master_name strengths } {
  if { ![regexp {^BUF(x[0-9a-z]+)_(ASAP7_75t_\w+)$} $master_name -> size flavour] } {
    return ""
  }
  set at [lsearch -exact $strengths $size]
  if { $at < 0 || $at == [llength $strengths] - 1 } {
    return ""
  }
  return "BUF[lindex $strengths [expr { $at + 1 }]]_$flavour"
}

# The repairs before routing saw estimated wires; a few long buffered nets of
# the spine come out of the extraction over the slew limit. Their buffers get
# the next stronger cell, round by round. repair_design would mend them too,
# but on the extraction it also buffers some 3,000 nets over the partitions
# against neighbours' switching, which no limit asks for. The limit here is
# limit_ps, under the cells' 320 ps: sign-off's own extraction, after the
# changed nets are routed again, read a 185 um net 6.5 ps over 320 ps where
# this extraction had it under.
proc route_slew_repair { rounds limit_ps } {
  set_max_transition $limit_ps [current_design]
  set strengths {x2 x3 x4 x5 x6f x8 x10 x12 x16f}
  for { set round 0 } { $round < $rounds } { incr round } {
    set pins [route_slew_pins]
    if { [llength $pins] == 0 } {
      break
    }
    set changed 0
    foreach name $pins {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        set stronger [route_stronger_buffer [[$inst getMaster] getName] $strengths]
        if { $stronger != "" && ![$inst isDoNotTouch] } {
          $inst swapMaster [[ord::get_db] findMaster $stronger]
          incr changed
        }
      }
    }
    utl::info FLW 980 "route repair: [llength $pins] pins over the slew limit, $changed buffers made stronger"
    if { $changed == 0 } {
      break
    }
  }
}

# Hold buffers on the ingress inputs, from the port to its register: the
# single-load chain of cells named hold*.
proc route_hold_chain { port_name } {
  set chain {}
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while { $net != "NULL" } {
    set loads [clock_loads $net]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![regexp {^HB} [[$inst getMaster] getName]] } {
      break
    }
    if { [regexp {^hold} [$inst getName]] } {
      lappend chain $inst
    }
    set net [clock_output_net $inst]
  }
  return $chain
}

proc route_port_slack { port_name side } {
  set ends [find_timing_paths -from [get_ports $port_name] -path_delay $side]
  if { [llength $ends] == 0 } {
    return 1e6
  }
  return [get_property [lindex $ends 0] slack]
}

# The hold repair after the tree works on estimates that put our clock later
# than the extraction does, and leaves ig_data up to 50 ps above the hold
# margin at FF. A hold buffer costs about 2.5 times its FF delay at SS, on
# paths that the DSP's 340 ps leave short. Where a port's setup at SS is
# under setup_ps, its hold buffers take the next weaker cell, one at a time,
# while its hold at FF stays at hold_ps or more.
proc route_hold_trim { port_names setup_ps hold_ps } {
  set weaker [dict create HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67]
  set swaps 0
  foreach port_name $port_names {
    foreach inst [route_hold_chain $port_name] {
      while { [route_port_slack $port_name max] < $setup_ps } {
        set master [$inst getMaster]
        if { ![regexp {^(HB[0-9]xp67)_(ASAP7_75t_\w+)$} [$master getName] -> kind flavour]
             || ![dict exists $weaker $kind] } {
          break
        }
        $inst swapMaster [[ord::get_db] findMaster "[dict get $weaker $kind]_$flavour"]
        if { [route_port_slack $port_name min] < $hold_ps } {
          $inst swapMaster $master
          break
        }
        incr swaps
      }
    }
  }
  utl::info FLW 968 "route repair: $swaps ingress hold buffers made weaker"
}

# Parasitics of the routed layout, and the constraints read again on them
# for the mean clock arrival; reading the parasitics again gives the timer
# the drivers that the constraints set. As after the tree, the outputs' hold
# side takes D at the fast corner and the inputs' setup side at the slow one.
route_extract
set ::dsp_hold_corner [lindex $::env(CORNERS) end]
set ::clock_tree_built 1
source $::env(LPM_TOP_SDC)
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
utl::info FLW 967 [format "route repair: D %.1f ps on the inputs (%s), %.1f ps on the outputs (%s)" \
  $offset [lindex $::env(CORNERS) 0] $hold_offset $::dsp_hold_corner]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [route_snapshot]
global_route -start_incremental

# Leaves of the top's flops, nominal at SS, aiming 15 ps inside the plan's
# 20 around the partitions' mean flop arrival
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [clock_report_sinks clk_core] flops band_pins
top_leaf_trim $flops $band_pins [lindex $::env(CORNERS) 0] clk_core $::env(LPM_BAND_LIB) 15.0 \
  {x2 x3 x4 x5 x6f x8 x10 x12 x16f}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set ingress_data {}
foreach port [get_ports {ig_data*}] {
  lappend ingress_data [get_full_name $port]
}
route_hold_trim $ingress_data 30.0 [expr { $route_hold_margin + 10.0 }]
repair_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin -verbose
route_slew_repair 3 304.0
detailed_placement

# The wires of the changed nets go; the incremental global route and the
# detailed route give them new ones and leave the others as they are.
set changed [route_changed_nets $before]
foreach net $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 999 "route repair: [llength $changed] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args
