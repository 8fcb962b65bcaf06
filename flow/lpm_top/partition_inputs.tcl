# Registers of lpm_top that drive the partitions' inputs, found by tracing each input back through buffers

proc is_partition { inst } {
  return [expr { [[$inst getMaster] getName] == "lpm_band" }]
}

# A flop or latch of the library; the partitions' timing views are sequential too.
proc is_register { master } {
  return [expr { [$master isSequential] && [$master getType] == "CORE" }]
}

proc passes_signal { master } {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The register that drives a net, through buffers and inverters, or NULL
proc driving_register { net } {
  for { set depth 0 } { $depth < 6 && $net != "NULL" } { incr depth } {
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [is_register [$inst getMaster]] } {
      return $inst
    }
    if { ![passes_signal [$inst getMaster]] } {
      return NULL
    }
    set net [input_net $inst]
  }
  return NULL
}

# Registers behind the partitions' signal inputs: register -> list of {x y partition}
proc port_registers { block } {
  set found [dict create]
  foreach band [$block getInsts] {
    if { ![is_partition $band] } {
      continue
    }
    foreach iterm [$band getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getSigType] != "SIGNAL" || [$iterm getNet] == "NULL" } {
        continue
      }
      set register [driving_register [$iterm getNet]]
      if { $register == "NULL" } {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      dict lappend found $register [list $x $y $band]
    }
  }
  return $found
}
