# After global placement of lpm_top: logic that the placer left in a channel moves to the spine

# The soft blockages over the channels hold back most cells, but the placer may
# still pull a gate towards the pins at the channel's end. Only buffers and
# inverters may stay there, so every other cell goes straight to the nearer
# edge of the spine, to be legalized there.
#
# The soft blockages over the crossbar windows (port_registers.tcl) lie inside
# the spine and are no channels: a cell that the placer left in one stays.
# Sent to the spine's south edge like a channel's cells, 53 to 77 cells a
# seed landed on one line there, beside the south partitions' crossbar pins,
# and in seed 2 the global routes ended 14 gcell edges over (top-route-6).
proc may_stay_in_channel { master } {
  return [expr { [$master getType] != "CORE" || [regexp {^(BUF|INV|HB)} [$master getName]] }]
}

proc spine_span { block } {
  set south [[$block findInst u_band4] getBBox]
  set north [[$block findInst u_band0] getBBox]
  return [list [$south yMax] [$north yMin]]
}

# The blockage that holds the point, or {}
proc blockage_at { x y boxes } {
  foreach box $boxes {
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      return $box
    }
  }
  return {}
}

set block [ord::get_db_block]
lassign [spine_span $block] spine_low spine_high
set channels {}
set windows {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  if { [$box yMin] >= $spine_low && [$box yMax] <= $spine_high } {
    lappend windows $box
  } else {
    lappend channels $box
  }
}

set moved 0
set left_windows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [may_stay_in_channel $master] || ![$inst isPlaced] || [$inst isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { [blockage_at $x $y $channels] != {} } {
    if { $y >= $spine_high } {
      $inst setLocation $x [expr { $spine_high - [$master getHeight] }]
    } else {
      $inst setLocation $x $spine_low
    }
    incr moved
    continue
  }
  if { [blockage_at $x $y $windows] != {} } {
    incr left_windows
  }
}
utl::info FLW 961 "$moved cells moved from the channels to the spine"
utl::info FLW 962 "$left_windows cells left in the crossbar windows where the placer put them"
