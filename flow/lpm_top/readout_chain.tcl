# Floorplan hook of lpm_top: the OR of the eight partitions' ro_data becomes a chain along the spine, one gate a column

# Synthesis builds each bit of the readout chain (readout.sv) as a balanced
# tree: one OR of the north row, one of the south row and one of the two.
# Placed beside ro_in_q, every partition's ro_data bit then runs on its own
# wire to that register, four abreast at the middle of the spine. Built as
# the plan draws it, the bit runs as one wire from column to column: each
# column ORs its two partitions into the wire, from both ends of the spine
# towards the register.

# Columns west to east, as the floorplan sets them: north u_band0..3 over
# south u_band4..7.
set chain_columns {{u_band0 u_band4} {u_band1 u_band5} {u_band2 u_band6} {u_band3 u_band7}}

proc chain_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The gates between ro_in_q[bit] and the partitions' ro_data[bit]: each must be
# an OR or a buffer that serves this bit alone, and the leaves must be the
# eight partition pins exactly, or the hook stops.
proc chain_tree { block register bit } {
  set leaves {}
  set gates {}
  set queue [list [[$register findITerm D] getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [chain_driver $net]
    if { $driver == "NULL" } {
      utl::error FLW 981 "readout chain: net [$net getName] of bit $bit has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $master == "lpm_band" } {
      set pin [[$driver getMTerm] getName]
      if { $pin != "ro_data\[$bit\]" } {
        utl::error FLW 982 "readout chain: bit $bit reaches [$inst getName]/$pin"
      }
      lappend leaves [$inst getName]
      continue
    }
    if { ![regexp {^(OR[2-5]x|BUFx)} $master] } {
      utl::error FLW 983 "readout chain: bit $bit passes [$inst getName] ($master), not an OR"
    }
    if { [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
      utl::error FLW 984 "readout chain: net [$net getName] of bit $bit serves more than one load"
    }
    lappend gates $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend queue [$iterm getNet]
      }
    }
  }
  if { [lsort $leaves] != [lsort {u_band0 u_band1 u_band2 u_band3 u_band4 u_band5 u_band6 u_band7}] } {
    utl::error FLW 985 "readout chain: bit $bit reaches [lsort $leaves]"
  }
  return $gates
}

proc ro_data_net { block band bit } {
  return [[[$block findInst $band] findITerm "ro_data\[$bit\]"] getNet]
}

# One OR gate, its inputs in order A, B, C, driving the net out.
proc chain_gate { block name inputs out flavour } {
  set count [llength $inputs]
  set master [[ord::get_db] findMaster "OR${count}x2_ASAP7_75t_${flavour}"]
  set gate [odb::dbInst_create $block $master $name]
  foreach pin {A B C} net $inputs {
    if { $net != "" } {
      [$gate findITerm $pin] connect $net
    }
  }
  [$gate findITerm Y] connect $out
  return $gate
}

set block [ord::get_db_block]
set rebuilt 0
for { set bit 0 } { $bit < 64 } { incr bit } {
  set register [$block findInst "u_readout.ro_in_q\\\[$bit\\\]\$_DFF_P_"]
  if { $register == "NULL" } {
    utl::error FLW 980 "readout chain: no register u_readout.ro_in_q\[$bit\]"
  }
  set d_net [[$register findITerm D] getNet]
  set gates [chain_tree $block $register $bit]
  regexp {_ASAP7_75t_(\w+)$} [[[lindex $gates 0] getMaster] getName] -> flavour

  # the old tree and its inner nets go
  foreach gate $gates {
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" && $net != $d_net } {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $gate
  }

  # west half: column 0 into column 1; east half: column 3 into column 2
  set links {}
  foreach half {{0 1} {3 2}} {
    set wire ""
    foreach column $half {
      set inputs {}
      if { $wire != "" } {
        lappend inputs $wire
      }
      foreach band [lindex $chain_columns $column] {
        lappend inputs [ro_data_net $block $band $bit]
      }
      set wire [odb::dbNet_create $block "ro_chain_b${bit}_c${column}"]
      chain_gate $block "ro_chain_b${bit}_g${column}" $inputs $wire $flavour
    }
    lappend links $wire
  }
  chain_gate $block "ro_chain_b${bit}_join" $links $d_net $flavour
  incr rebuilt
}
utl::info FLW 986 "readout chain: $rebuilt bits rebuilt as a chain of one OR gate a column"
