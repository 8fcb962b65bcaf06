# ECO stage 1: applies a change description (LPM_ECO_CHANGE) to the routed base database eco_0_base.odb, destroys the touched nets' wires and routes them globally again; writes eco_1_grt.odb, the start's cell list and the touched nets

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] change_reader.tcl]
source [file join [file dirname [info script]] cell_guard.tcl]

load_design eco_0_base.odb eco_0_base.sdc
set block [ord::get_db_block]
set change [eco_change::parse $::env(LPM_ECO_CHANGE)]
set metal_only [dict get $change metal_only]
set steps [dict get $change steps]
puts "eco: $::env(LPM_ECO_CHANGE): [llength $steps] steps, metal-only $metal_only"

# The pin of a step; supply pins are not for an ECO.
proc eco_iterm { inst_name pin_name } {
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 302 "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    utl::error FLW 303 "eco: $inst_name has no pin $pin_name"
  }
  if { [$iterm getSigType] in {POWER GROUND} } {
    utl::error FLW 304 "eco: $inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

# Every step is checked against the database before any edit.
proc eco_check_steps { steps } {
  set free {}
  foreach step $steps {
    lassign $step kind inst_name pin_or_master net_name
    switch $kind {
      disconnect {
        set iterm [eco_iterm $inst_name $pin_or_master]
        if { [$iterm getNet] == "NULL" && [lsearch -exact $free $iterm] < 0 } {
          utl::error FLW 305 "eco: $inst_name/$pin_or_master is on no net"
        }
        lappend free $iterm
      }
      connect {
        set iterm [eco_iterm $inst_name $pin_or_master]
        if { [$iterm getNet] != "NULL" && [lsearch -exact $free $iterm] < 0 } {
          utl::error FLW 306 "eco: $inst_name/$pin_or_master is on [[$iterm getNet] getName]; disconnect it first"
        }
      }
      size {
        if { [$::block findInst $inst_name] == "NULL" } {
          utl::error FLW 302 "eco: no instance $inst_name"
        }
        if { [[ord::get_db] findMaster $pin_or_master] == "NULL" } {
          utl::error FLW 307 "eco: no master $pin_or_master"
        }
      }
    }
  }
}

# dont_touch (spares, their nets) is lifted for the edit and set again.
proc eco_with_touch { object script } {
  set held [$object isDoNotTouch]
  $object setDoNotTouch 0
  uplevel 1 $script
  $object setDoNotTouch $held
}

proc eco_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    puts "eco: new net $name"
  }
  return $net
}

proc eco_apply_step { step } {
  lassign $step kind inst_name pin_or_master net_name
  set inst [$::block findInst $inst_name]
  switch $kind {
    disconnect {
      set iterm [eco_iterm $inst_name $pin_or_master]
      set net [$iterm getNet]
      eco_with_touch $inst {
        eco_with_touch $net { $iterm disconnect }
      }
      return [list $net]
    }
    connect {
      set iterm [eco_iterm $inst_name $pin_or_master]
      set net [eco_net $net_name]
      eco_with_touch $inst {
        eco_with_touch $net { $iterm connect $net }
      }
      return [list $net]
    }
    size {
      set nets {}
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
          lappend nets [$iterm getNet]
        }
      }
      eco_with_touch $inst {
        $inst swapMaster [[ord::get_db] findMaster $pin_or_master]
      }
      return $nets
    }
  }
}

eco_check_steps $steps
eco_write_cells $::env(RESULTS_DIR)/eco_cells.txt

# Edits inside an incremental global route
global_route -start_incremental
set touched {}
set sized {}
foreach step $steps {
  puts "eco: $step"
  foreach net [eco_apply_step $step] {
    if { [lsearch -exact $touched $net] < 0 } {
      lappend touched $net
    }
  }
  if { [lindex $step 0] eq "size" } {
    lappend sized [lindex $step 1]
  }
}
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

eco_check_cells $::env(RESULTS_DIR)/eco_cells.txt apply $sized

# Touched nets, with their pins after the edit
set channel [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach net $touched {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $channel "[$net getName] $pins"
}
close $channel
puts "eco: [llength $touched] nets touched"
set channel [open $::env(RESULTS_DIR)/eco_sized.txt w]
puts $channel $sized
close $channel

orfs_write_db $::env(RESULTS_DIR)/eco_1_grt.odb
