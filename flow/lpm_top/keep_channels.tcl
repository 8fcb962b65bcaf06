# After global placement of lpm_top: logic that the placer left in a channel moves to the spine

# The soft blockages over the channels hold back most cells, but the placer may
# still pull a gate towards the pins at the channel's end. Only buffers and
# inverters may stay there, so every other cell goes straight to the nearer
# edge of the spine, to be legalized there.
proc may_stay_in_channel { master } {
  return [expr { [$master getType] != "CORE" || [regexp {^(BUF|INV|HB)} [$master getName]] }]
}

proc spine_span { block } {
  set south [[$block findInst u_band4] getBBox]
  set north [[$block findInst u_band0] getBBox]
  return [list [$south yMax] [$north yMin]]
}

proc in_channel { x y channels } {
  foreach box $channels {
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
lassign [spine_span $block] spine_low spine_high
set channels {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    lappend channels [$blockage getBBox]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if { [may_stay_in_channel [$inst getMaster]] || ![$inst isPlaced] || [$inst isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { ![in_channel $x $y $channels] } {
    continue
  }
  if { $y >= $spine_high } {
    $inst setLocation $x [expr { $spine_high - [[$inst getMaster] getHeight] }]
  } else {
    $inst setLocation $x $spine_low
  }
  incr moved
}
utl::info FLW 961 "$moved cells moved from the channels to the spine"
