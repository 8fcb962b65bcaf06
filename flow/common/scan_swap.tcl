# Scan swap: replace each plain flop by its scan twin in the database, keeping its name and place

# The ASAP7 scan flops have extra pins (SI, SE), so dbInst swapMaster refuses
# them. Each flop is rebuilt: a twin is made beside it, its nets are moved
# over, and the twin takes the flop's name, which the register checks pair by.
proc scan_twin_name { master_name plain_prefix scan_prefix } {
  if { ![string match "${plain_prefix}*" $master_name] } {
    return ""
  }
  return "${scan_prefix}[string range $master_name [string length $plain_prefix] end]"
}

proc scan_swap_one { block inst twin_master scan_enable_net } {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  set twin [odb::dbInst_create $block $twin_master "${name}__scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set twin_iterm [$twin findITerm $pin_name]
    if { $twin_iterm == "NULL" } {
      utl::error FLW 101 "scan twin [$twin_master getName] has no pin $pin_name"
    }
    $iterm disconnect
    $twin_iterm connect $net
  }
  [$twin findITerm SE] connect $scan_enable_net

  odb::dbInst_destroy $inst
  $twin rename $name
  if { $status != "NONE" && $status != "UNPLACED" } {
    $twin setOrient $orient
    $twin setLocation [lindex $location 0] [lindex $location 1]
    $twin setPlacementStatus $status
  }
  return $twin
}

# The constraints of the session, read again once the flops are rebuilt.
# Exceptions that name a flop or its pins (set_max_delay and
# set_false_path -hold on the crossing registers) were bound to the old
# instances and are lost with them; the twins kept the names, so reading the
# file again binds the exceptions to the twins.
proc scan_swap_read_sdc { sdc_file } {
  if { $sdc_file == "" } {
    set sdc_file $::env(RESULTS_DIR)/1_synth.sdc
  }
  if { ![file isfile $sdc_file] } {
    utl::error FLW 106 "scan swap: no constraints file $sdc_file to read again"
  }
  read_sdc $sdc_file
  utl::info FLW 107 "scan swap: constraints read again from $sdc_file"
}

# Swaps every flop whose master starts with plain_prefix (DFFHQN becomes
# SDFH), connects SE to the net of the scan enable port, and leaves SI open for
# the stitch. Other flops (masters that match flop_pattern) have no twin; they
# are listed and kept. The constraints are then read again from sdc_file, by
# default the flow's 1_synth.sdc, which the floorplan step loads.
proc scan_swap_flops { plain_prefix scan_prefix flop_pattern scan_enable_port { sdc_file "" } } {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_bterm [$block findBTerm $scan_enable_port]
  if { $enable_bterm == "NULL" } {
    utl::error FLW 102 "no port $scan_enable_port"
  }
  set enable_net [$enable_bterm getNet]
  if { $enable_net == "NULL" } {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_bterm connect $enable_net
  }

  set swapped 0
  set without_twin {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name [scan_twin_name $master_name $plain_prefix $scan_prefix]
    if { $twin_name == "" } {
      if { [string match $flop_pattern $master_name] } {
        lappend without_twin "[$inst getName] ($master_name)"
      }
      continue
    }
    set twin_master [$db findMaster $twin_name]
    if { $twin_master == "NULL" } {
      utl::error FLW 104 "no scan twin $twin_name for $master_name"
    }
    scan_swap_one $block $inst $twin_master $enable_net
    incr swapped
  }

  utl::info FLW 103 "scan swap: $swapped flops now scan flops"
  foreach item $without_twin {
    utl::warn FLW 105 "scan swap: kept without scan $item"
  }
  scan_swap_read_sdc $sdc_file
  return $swapped
}
