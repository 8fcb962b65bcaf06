# Before each global placement of lpm_top (the first one and the timing-driven one): registers that drive a partition's inputs, the logic that serves each alone, and the readout chain's gates go into the spine beside their pins, held there while the placer runs

# Each such register is the top's last stage before a partition (rotator,
# tap, command, reset and readout-enable registers). Its input and output nets
# weigh alike for the placer, which may leave it mid-spine with its partition's
# input budget spent on one long wire. A register that feeds partitions of
# more than one column (ro_addr) stays with the placer.
#
# The scan chains are stitched by the locations of the first placement
# (scan_chains.tcl), so these cells are held there too: the chains then
# join the held registers where they stand. Held only at the timing-driven
# placement, the crossbar's registers of columns 2 and 3 had stood together
# at x = 178 um in the first placement, and their scan links ran 130 um
# along the spine's north edge: 212 links over 50 um, 54 mm of scan wire at
# placement against 12.7 mm in the first one (top-route-8).

source [file join [file dirname [info script]] partition_inputs.tcl]

# Partitions of one column share their x range; registers feeding several columns are left out.
proc one_column { pins } {
  set boxes {}
  foreach pin $pins {
    set box [[lindex $pin 2] getBBox]
    lappend boxes [list [$box xMin] [$box xMax]]
  }
  return [expr { [llength [lsort -unique $boxes]] == 1 }]
}

# Spine rows and their free gaps {row y orient gaps}, gaps as {x_start x_end} in dbu
proc spine_rows { block spine_low spine_high } {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $spine_low || [$box yMax] > $spine_high } {
      continue
    }
    lappend rows [list $row [$box yMin] [$row getOrient] [list [list [$box xMin] [$box xMax]]]]
  }
  return $rows
}

proc take_from_gaps { gaps x_start x_end } {
  set left {}
  foreach gap $gaps {
    lassign $gap start end
    if { $x_end <= $start || $x_start >= $end } {
      lappend left $gap
      continue
    }
    if { $x_start > $start } {
      lappend left [list $start $x_start]
    }
    if { $x_end < $end } {
      lappend left [list $x_end $end]
    }
  }
  return $left
}

# Rows lose the spans of fixed cells already in them (taps).
proc remove_fixed { block rows } {
  set by_y [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] || [is_partition $inst] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_y [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set cleared {}
  foreach entry $rows {
    lassign $entry row y orient gaps
    if { [dict exists $by_y $y] } {
      foreach span [dict get $by_y $y] {
        set gaps [take_from_gaps $gaps {*}$span]
      }
    }
    lappend cleared [list $row $y $orient $gaps]
  }
  return $cleared
}

# The site-aligned start nearest x in a gap that fits width, or {} if none
proc fit_in_gap { gap x width origin site } {
  lassign $gap start end
  set low [expr { $origin + int(ceil(double($start - $origin) / $site)) * $site }]
  set high [expr { $origin + int(floor(double($end - $width - $origin) / $site)) * $site }]
  if { $high < $low } {
    return {}
  }
  set snapped [expr { $origin + int(round(double($x - $origin) / $site)) * $site }]
  return [expr { min(max($snapped, $low), $high) }]
}

# Rows in order of distance from the line y
proc rows_from_line { rows line } {
  set keyed {}
  foreach entry $rows {
    set y [lindex $entry 1]
    lappend keyed [list [expr { abs($y - $line) }] $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# The bit of a register: the last index in its name, or 0
proc register_bit { inst } {
  if { [regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> bit] } {
    return $bit
  }
  return 0
}

# The line along which a cell is placed, in dbu. A register beside one row's
# partitions goes to the spine's edge on that side. The buses that run to the
# held cells take the rows of their pins, so the bits of a bus are spread
# over a band of rows, bit by bit: the cells of a register between a
# column's two partitions over the middle half of the spine, and the logic of
# a register at an edge over the quarter of the spine inside that edge.
proc place_line { side bit kind spine_low spine_high } {
  set height [expr { $spine_high - $spine_low }]
  set slot [expr { ($bit % 16) / 15.0 }]
  set edge_gap [ord::microns_to_dbu 1.0]
  switch $side {
    north {
      if { $kind == "register" } {
        return $spine_high
      }
      return [expr { int($spine_high - $edge_gap - $slot * ($height / 4 - $edge_gap)) }]
    }
    south {
      if { $kind == "register" } {
        return $spine_low
      }
      return [expr { int($spine_low + $edge_gap + $slot * ($height / 4 - $edge_gap)) }]
    }
    default {
      return [expr { int($spine_low + $height / 4 + $slot * $height / 2) }]
    }
  }
}

# The cells held by the run before the first placement go back to the
# placer; the partitions and the spare cells stay FIRM.
proc release_held { block } {
  set released 0
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] || [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    if { [$inst getPlacementStatus] == "FIRM" } {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  return $released
}

# Soft blockages already in the spine (the crossbar windows of an earlier run)
proc spine_blockages { block spine_low spine_high } {
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$blockage isSoft] && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high } {
      incr found
    }
  }
  return $found
}

set block [ord::get_db_block]
utl::info FLW 965 "cells held before the first placement released: [release_held $block]"
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set spine_low [[[$block findInst u_band4] getBBox] yMax]
set spine_high [[[$block findInst u_band0] getBBox] yMin]
set spine_middle [expr { ($spine_low + $spine_high) / 2 }]
set rows [remove_fixed $block [spine_rows $block $spine_low $spine_high]]

# Targets: the mean of the register's pins, on the side of its partitions
set targets {}
dict for {register pins} [port_registers $block] {
  if { ![one_column $pins] } {
    continue
  }
  set x_sum 0
  set sides {}
  foreach pin $pins {
    lassign $pin x y band
    set x_sum [expr { $x_sum + $x }]
    lappend sides [expr { $y > $spine_middle ? "north" : "south" }]
  }
  set sides [lsort -unique $sides]
  set side [expr { [llength $sides] == 1 ? [lindex $sides 0] : "middle" }]
  lappend targets [list $register [expr { $x_sum / [llength $pins] }] $side]
}

# The free place nearest x over the rows nearest the line, taken out of the
# rows, as {row start y orient}, or {} if none is left. A row further from
# the line costs as much as 4 um along it.
proc take_place { rows_name width x line site } {
  upvar 1 $rows_name rows
  set rows_searched 24
  set row_cost [ord::microns_to_dbu 4.0]
  set ordered [rows_from_line $rows $line]
  set best {}
  set rank 0
  foreach entry [lrange $ordered 0 [expr { $rows_searched - 1 }]] {
    lassign $entry row y orient gaps
    set origin [lindex [$row getOrigin] 0]
    foreach gap $gaps {
      set start [fit_in_gap $gap $x $width $origin $site]
      if { $start == {} } {
        continue
      }
      set cost [expr { abs($start - $x) + $rank * $row_cost }]
      if { $best == {} || $cost < [lindex $best 0] } {
        set best [list $cost $row $start $y $orient]
      }
    }
    incr rank
  }
  if { $best == {} } {
    return {}
  }
  lassign $best cost row start y orient
  set index 0
  foreach entry $rows {
    if { [lindex $entry 0] == $row } {
      lset rows $index 3 [take_from_gaps [lindex $entry 3] $start [expr { $start + $width }]]
      break
    }
    incr index
  }
  return [list $row $start $y $orient]
}

proc hold_at { inst place } {
  lassign $place row start y orient
  $inst setLocation $start $y
  $inst setOrient $orient
  $inst setPlacementStatus FIRM
}

# Logic that serves one register alone: the cells of its D input's cone whose
# outputs reach nothing else, back to registers, ports and shared nets.
proc exclusive_cone { register } {
  set members [dict create $register 1]
  set cells {}
  set data [$register findITerm D]
  if { $data == "NULL" || [$data getNet] == "NULL" } {
    return {}
  }
  set queue [list [$data getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [dict exists $members $inst] || [$master getType] != "CORE" || [is_register $master] } {
      continue
    }
    set exclusive 1
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && ![dict exists $members [$load getInst]] } {
        set exclusive 0
        break
      }
    }
    if { !$exclusive } {
      continue
    }
    dict set members $inst 1
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $cells
}

# Each register takes the free place nearest its target.
set placed [dict create north 0 south 0 middle 0]
set held_targets {}
foreach target [lsort -integer -index 1 $targets] {
  lassign $target register x side
  set width [[$register getMaster] getWidth]
  set line [place_line $side [register_bit $register] register $spine_low $spine_high]
  set place [take_place rows $width $x $line $site]
  if { $place == {} } {
    utl::warn FLW 971 "no room in the spine for [$register getName]"
    continue
  }
  hold_at $register $place
  dict incr placed $side
  lappend held_targets [list $register [lindex $place 1] $side]
}
utl::info FLW 972 [format "port registers held beside their partitions: %d north, %d south, %d between a column's two" \
  [dict get $placed north] [dict get $placed south] [dict get $placed middle]]

# The logic that serves one held register alone goes with it, on the line of
# its bit. Without this the placer pulled each destination's crossbar mux to
# the mean of the eight sources that it shares with the other destinations,
# so the muxes of all eight taps gathered in one column and their outputs
# ran back along the spine.
set cone_cells 0
foreach target $held_targets {
  lassign $target register x side
  set line [place_line $side [register_bit $register] logic $spine_low $spine_high]
  foreach cell [exclusive_cone $register] {
    set place [take_place rows [[$cell getMaster] getWidth] $x $line $site]
    if { $place == {} } {
      utl::warn FLW 974 "no room in the spine for [$cell getName] beside [$register getName]"
      continue
    }
    hold_at $cell $place
    incr cone_cells
  }
}
utl::info FLW 975 "cells of the held registers' own input logic held beside them: $cone_cells"

# Crossbar windows
# Every bit of the crossbar's source bus comes down to each column's muxes,
# between the column's crossbar pins, so the rows there carry the whole bus
# across. The placer left the readout's multiplier in one such window, and
# the global routes crossed it a track over the derated capacity. A soft
# blockage over the middle half of the spine keeps other logic out of each
# window; the crossbar's held cells stand in the quarters beside the edges.
# Over the whole spine it did worse: 8 to 46 edges were over.
proc crossbar_span { band } {
  set low {}
  set high {}
  foreach iterm [$band getITerms] {
    if { ![regexp {^x[io]_} [[$iterm getMTerm] getName]] } {
      continue
    }
    set box [$iterm getBBox]
    if { $low == {} || [$box xMin] < $low } {
      set low [$box xMin]
    }
    if { $high == {} || [$box xMax] > $high } {
      set high [$box xMax]
    }
  }
  return [list $low $high]
}

proc make_windows { block spine_low spine_high } {
  set window_margin [ord::microns_to_dbu 2.0]
  set spine_quarter [expr { ($spine_high - $spine_low) / 4 }]
  foreach north {u_band0 u_band1 u_band2 u_band3} {
    lassign [crossbar_span [$block findInst $north]] low high
    set blockage [odb::dbBlockage_create $block [expr { $low - $window_margin }] \
      [expr { $spine_low + $spine_quarter }] [expr { $high + $window_margin }] \
      [expr { $spine_high - $spine_quarter }]]
    $blockage setSoft
    utl::info FLW 976 [format "crossbar window of %s's column: x %.2f to %.2f um" $north \
      [ord::dbu_to_microns [expr { $low - $window_margin }]] [ord::dbu_to_microns [expr { $high + $window_margin }]]]
  }
}

# The run before the first placement made them already.
if { [spine_blockages $block $spine_low $spine_high] == 0 } {
  make_windows $block $spine_low $spine_high
}

# Readout chain
# Each column's chain gate (readout_chain.tcl) ORs the ro_data bit of its
# north and south partitions, whose pins face each other across the spine
# at the same x. Pulled alike from both edges, the placer put the 64 gates
# of every column at one edge or the other as the seed fell (seed 1 north,
# seed 2 south), and the chain's wires then ran along that edge past the
# crossbar's held registers. Each gate is held at its pins' x, even bits in
# the north quarter and odd bits in the south, each on the line of its bit.
# On the middle half, with the buses' bands, seed 1 ended 1 to 4 edges over.
set chain_columns {{u_band0 u_band4} {u_band1 u_band5} {u_band2 u_band6} {u_band3 u_band7}}
set chain_gates 0
for { set bit 0 } { $bit < 64 } { incr bit } {
  foreach column {0 1 2 3} bands $chain_columns {
    set gate [$block findInst "ro_chain_b${bit}_g${column}"]
    if { $gate == "NULL" } {
      utl::error FLW 977 "readout chain: no gate ro_chain_b${bit}_g${column}"
    }
    set x_sum 0
    foreach band $bands {
      set box [[[$block findInst $band] findITerm "ro_data\[$bit\]"] getBBox]
      set x_sum [expr { $x_sum + ([$box xMin] + [$box xMax]) / 2 }]
    }
    set side [expr { $bit % 2 == 0 ? "north" : "south" }]
    set line [place_line $side $bit logic $spine_low $spine_high]
    set place [take_place rows [[$gate getMaster] getWidth] [expr { $x_sum / 2 }] $line $site]
    if { $place == {} } {
      utl::warn FLW 963 "no room in the spine for [$gate getName]"
      continue
    }
    hold_at $gate $place
    incr chain_gates
  }
}
utl::info FLW 964 "readout chain gates held by their pins, even bits north and odd bits south: $chain_gates"
