# Checks of a placed partition under one mode's constraints: constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LPM_STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}

proc check_fail { text } {
  global failures
  lappend failures $text
  puts "CHECK FAIL: $text"
}

# constraints
# The constraints are read with their messages caught: a query that finds
# nothing, or a command left with nothing to act on, is a fault.
proc check_constraints { sdc_file } {
  utl::redirectStringBegin
  read_sdc $sdc_file
  set messages [utl::redirectStringEnd]
  set unmatched 0
  foreach line [split $messages "\n"] {
    if { [regexp {not found|does nothing} $line] } {
      puts $line
      incr unmatched
    }
  }
  if { $unmatched > 0 } {
    check_fail "$unmatched warnings of constraints that match nothing in $sdc_file"
  }

  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::redirectStringEnd]
  if { [regexp {There (is|are) ([0-9]+) unconstrained endpoint} $messages -> verb count] } {
    puts $messages
    check_fail "$count unconstrained endpoints"
  }
}

# macros
# Each macro is fixed, inside the core, clear of the others, on the rows'
# sites in x, and on both the rows and the M4 tracks in y.
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isFixed] } {
      check_fail "macro $name is not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      check_fail "macro $name lies outside the core"
    }
    if { ([$box xMin] - [$core xMin]) % $site_width != 0 } {
      check_fail "macro $name is off the sites in x"
    }
    if { ([$box yMin] - [$core yMin]) % $row_height != 0 \
      || [$box yMin] % $m4_pitch != 0 } {
      check_fail "macro $name is off the rows or the M4 tracks in y"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if { [string compare [$a getName] [$b getName]] >= 0 } {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if { [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] \
        && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax] } {
        check_fail "macros [$a getName] and [$b getName] overlap"
      }
    }
  }
  puts "checked [llength $macros] macros"
}

# supplies
# Every supply pin of every instance is on its net, and each net's grid is
# one connected piece. Before legalization the cells do not sit on the rails,
# so the grid is checked as at the floorplan.
proc check_supplies { nets } {
  set block [ord::get_db_block]
  foreach net_name $nets {
    if { [$block findNet $net_name] == "NULL" } {
      check_fail "no supply net $net_name"
    }
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [lsearch -exact $nets [$net getName]] < 0 } {
        incr open
        if { $open <= 10 } {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if { $open > 0 } {
    check_fail "$open supply pins are not on $nets"
  }
  foreach net_name $nets {
    if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
      check_fail "grid of $net_name: $message"
    }
  }
}

check_constraints $::env(LPM_CHECK_SDC)
check_macros
check_supplies {VDD VSS}

if { [llength $failures] > 0 } {
  puts "partition checks: [llength $failures] failed"
  exit 1
}
puts "partition checks: all passed"
