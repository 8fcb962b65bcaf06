# Macro helpers: find macros by master, place them, and keep room for hold buffers at their pins

proc macro_all { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return $found
}

proc macro_single { master_name } {
  set found [macro_all $master_name]
  if { [llength $found] != 1 } {
    utl::error FLW 141 "expected one instance of $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc macro_width { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height { inst } {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Places a macro with its lower left corner at x y (microns), x rounded
# down to the row's sites, and fixes it. A y on the core's edge keeps the
# macro's M4 pins on their tracks, since the core's corner lies on a multiple
# of both the row height and the M4 pitch.
proc macro_place_at { inst x y orient } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set x [expr { $core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# The side of a placed macro on which its signal pins lie: west, east, south
# or north.
proc macro_pin_side { inst } {
  set box [$inst getBBox]
  set sides [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set pin [$iterm getBBox]
    set distances [dict create \
      west [expr { [$pin xMin] - [$box xMin] }] \
      east [expr { [$box xMax] - [$pin xMax] }] \
      south [expr { [$pin yMin] - [$box yMin] }] \
      north [expr { [$box yMax] - [$pin yMax] }]]
    set nearest west
    foreach side {east south north} {
      if { [dict get $distances $side] < [dict get $distances $nearest] } {
        set nearest $side
      }
    }
    dict incr sides $nearest
  }
  set best west
  foreach side {east south north} {
    if { [dict get $sides $side] > [dict get $sides $best] } {
      set best $side
    }
  }
  return $best
}

# A placement blockage along the pin side of a macro, beyond the rows' halo,
# wide enough for buffers_per_input buffers at each input at the given fill.
# Global placement takes it as density only, so after it the blockage is cut
# into rows for legalization (macro_blockages_for_legalization); the clock
# tree step removes it (macro_release_blockages) before hold repair places
# its buffers there.
proc macro_hold_room { inst row_halo buffers_per_input buffer_master fill } {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ![$iterm isClocked] } {
      incr inputs
    }
  }
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer_area [expr { [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]] }]

  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  set side [macro_pin_side $inst]
  if { $side == "west" || $side == "east" } {
    set edge [expr { $y1 - $y0 }]
  } else {
    set edge [expr { $x1 - $x0 }]
  }
  set depth [expr { $buffers_per_input * $inputs * $buffer_area / ($edge * $fill) }]

  switch $side {
    east { set region [list [expr { $x1 + $row_halo }] $y0 [expr { $x1 + $row_halo + $depth }] $y1] }
    west { set region [list [expr { $x0 - $row_halo - $depth }] $y0 [expr { $x0 - $row_halo }] $y1] }
    north { set region [list $x0 [expr { $y1 + $row_halo }] $x1 [expr { $y1 + $row_halo + $depth }]] }
    south { set region [list $x0 [expr { $y0 - $row_halo - $depth }] $x1 [expr { $y0 - $row_halo }]] }
  }
  create_blockage -region $region
  utl::info FLW 142 [format "hold room: %s, %d inputs, %.2f um deep on its %s side" \
    [$inst getName] $inputs $depth $side]
}

# A placement blockage over a macro and its rows' halo, for global placement.
# The halo has no rows, so legalization keeps cells out of it in any case.
proc macro_halo_blockage { inst halo_x halo_y } {
  set box [$inst getBBox]
  set region [list \
    [expr { [ord::dbu_to_microns [$box xMin]] - $halo_x }] \
    [expr { [ord::dbu_to_microns [$box yMin]] - $halo_y }] \
    [expr { [ord::dbu_to_microns [$box xMax]] + $halo_x }] \
    [expr { [ord::dbu_to_microns [$box yMax]] + $halo_y }]]
  create_blockage -region $region
}

# The parts of a row's span x0..x1 (dbu) that no fixed cell of the row covers.
proc macro_free_spans { row_box x0 x1 fixed_boxes } {
  set spans [list [list $x0 $x1]]
  foreach box $fixed_boxes {
    lassign $box fx0 fy0 fx1 fy1
    if { $fy1 <= [$row_box yMin] || $fy0 >= [$row_box yMax] } {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span s0 s1
      if { $fx1 <= $s0 || $fx0 >= $s1 } {
        lappend kept $span
        continue
      }
      if { $fx0 > $s0 } {
        lappend kept [list $s0 $fx0]
      }
      if { $fx1 < $s1 } {
        lappend kept [list $fx1 $s1]
      }
    }
    set spans $kept
  }
  return $spans
}

# Fixed standard cells (taps and end cells) whose boxes overlap a box.
proc macro_fixed_cells_in { box } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![$inst isFixed] || [[$inst getMaster] isBlock] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] \
      || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax] } {
      continue
    }
    lappend found [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
  return $found
}

# Legalization fails on fixed taps and end cells under a hard blockage. So
# each blockage turns soft, which legalization ignores but which still marks
# the strip, and a hard blockage a row covers its rows around those cells;
# parts without rows (the halos) need none, as no cell is legal there.
proc macro_blockages_for_legalization { } {
  set block [ord::get_db_block]
  set made 0
  set hard {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      lappend hard $blockage
    }
  }
  foreach blockage $hard {
    set box [$blockage getBBox]
    set fixed [macro_fixed_cells_in $box]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] } {
        continue
      }
      set x0 [expr { max([$box xMin], [$row_box xMin]) }]
      set x1 [expr { min([$box xMax], [$row_box xMax]) }]
      if { $x1 <= $x0 } {
        continue
      }
      foreach span [macro_free_spans $row_box $x0 $x1 $fixed] {
        lassign $span s0 s1
        odb::dbBlockage_create $block $s0 [$row_box yMin] $s1 [$row_box yMax]
        incr made
      }
    }
    $blockage setSoft
  }
  utl::info FLW 144 "$made row blockages keep legalization out of the SRAMs' strips"
}

# Removes every placement blockage of the block and says how many.
proc macro_release_blockages { } {
  set count 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr count
  }
  utl::info FLW 143 "released $count placement blockages"
}
