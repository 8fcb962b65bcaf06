# Scan chains of lpm_top, stitched by location after the first global placement
#
# Chain c (0 to 7) runs from scan_in[c] through an eighth of the top's clk_core
# flops, those on partition c's side of the die, a lockup latch and partition
# c's own chain to scan_out[c]. Chain 8 holds the clk_mgmt flops.

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] partition_inputs.tcl]

# Items {inst x y} of the scan flops that a clock reaches
proc clock_scan_items { clock } {
  set block [ord::get_db_block]
  set items {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend items [concat [list $inst] [scan_inst_centre $inst]]
    }
  }
  return $items
}

# Splits items into equal shares: four by x, west to east, and each of those
# in two by y. Share c (0 to 3) is the north half of column c, share c + 4 its
# south half, as the partitions are numbered.
proc share_items { items } {
  set shares [lrepeat 8 {}]
  set sorted [lsort -integer -index 1 $items]
  set count [llength $sorted]
  for { set column 0 } { $column < 4 } { incr column } {
    set first [expr { $column * $count / 4 }]
    set last [expr { ($column + 1) * $count / 4 - 1 }]
    set column_items [lsort -integer -decreasing -index 2 [lrange $sorted $first $last]]
    set half [expr { [llength $column_items] / 2 }]
    lset shares $column [lrange $column_items 0 [expr { $half - 1 }]]
    lset shares [expr { $column + 4 }] [lrange $column_items $half end]
  }
  return $shares
}

# Rows of 3 um in alternating direction, from the north down
proc ordered_insts { items } {
  set ys {}
  foreach item $items {
    lappend ys [lindex $item 2]
  }
  set y_low [tcl::mathfunc::min {*}$ys]
  set row_height [ord::microns_to_dbu 3.0]
  set row_count [expr { int(([tcl::mathfunc::max {*}$ys] - $y_low) / $row_height) + 1 }]
  set insts {}
  foreach item [scan_serpentine $items $y_low $row_height $row_count 1 1] {
    lappend insts [lindex $item 0]
  }
  return $insts
}

# The chain's last top flop drives an input of its own partition only, so
# that the placement hook for partition inputs holds it beside the
# partition's pins; of those, the one whose pins lie nearest scan_in. The
# lockup latch beside scan_in then opens after its data has arrived and
# borrows no time in func. With the serpentine's own last flop, up to
# 200 um away, the latch's D arrived after it opened; with the flop nearest
# scan_in at the first placement, two chains ended on the ingress pin
# registers, which the placer then took to the west edge.
proc chain_end_register { band_registers band scan_pin } {
  lassign [$scan_pin getAvgXY] ok pin_x pin_y
  set best "NULL"
  set best_distance -1
  dict for {register pins} $band_registers {
    if { ![string match SDFH* [[$register getMaster] getName]] } {
      continue
    }
    set own 1
    set x_sum 0
    set y_sum 0
    foreach pin $pins {
      lassign $pin x y pin_band
      if { $pin_band != $band } {
        set own 0
      }
      set x_sum [expr { $x_sum + $x }]
      set y_sum [expr { $y_sum + $y }]
    }
    if { !$own } {
      continue
    }
    set count [llength $pins]
    set distance [expr { abs($x_sum / $count - $pin_x) + abs($y_sum / $count - $pin_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $register
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 954 "scan chains: no register drives [$band getName] alone"
  }
  utl::info FLW 953 [format "scan chain into %s ends on %s, whose pins are %.1f um from scan_in" \
    [$band getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  return $best
}

proc drop_insts { items dropped } {
  set kept {}
  foreach item $items {
    if { [lsearch -exact $dropped [lindex $item 0]] < 0 } {
      lappend kept $item
    }
  }
  return $kept
}

proc inst_names { insts } {
  set names {}
  foreach inst $insts {
    lappend names [$inst getName]
  }
  return $names
}

# A latch open while clk_core is low holds the top's last bit for half a cycle,
# so the partition's later clock cannot take the next one.
proc lockup_into_band { block index data_net clock_net } {
  set band_pin [[$block findInst u_band$index] findITerm scan_in]
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  set latch [odb::dbInst_create $block $master "u_band${index}_scan_lockup"]
  set out_net [odb::dbNet_create $block "u_band${index}_scan_lockup_q"]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $out_net
  $band_pin connect $out_net
  set box [$band_pin getBBox]
  $latch setLocation [$box xMin] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $latch setPlacementStatus PLACED
}

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set shares [share_items [clock_scan_items clk_core]]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]

# Chain ends, taken out of the shares before the chains are ordered
set band_registers [port_registers $block]
set ends {}
for { set index 0 } { $index < 8 } { incr index } {
  set band [$block findInst u_band$index]
  lappend ends [chain_end_register $band_registers $band [$band findITerm scan_in]]
}
for { set index 0 } { $index < 8 } { incr index } {
  lset shares $index [drop_insts [lindex $shares $index] $ends]
}

# Chains 0 to 7
for { set index 0 } { $index < 8 } { incr index } {
  set port_net [scan_port_net $block "scan_in\[$index\]"]
  set band_pin [[$block findInst u_band$index] findITerm scan_in]
  set insts [ordered_insts [lindex $shares $index]]
  lappend insts [lindex $ends $index]
  $band_pin disconnect
  set last_net [scan_connect $insts $port_net]
  lockup_into_band $block $index $last_net $clock_net
  puts $chain_file "chain $index [inst_names $insts] u_band${index}_scan_lockup u_band$index"
  utl::info FLW 951 "scan chain $index: [llength $insts] top flops, a lockup latch and u_band$index"
}

# Chain 8; a synchronizer's first stage must not end it
set insts [scan_keep_off_end [ordered_insts [clock_scan_items clk_mgmt]] {*meta_q*}]
set last_net [scan_connect $insts [scan_port_net $block "scan_in\[8\]"]]
scan_drive_output "scan_out\[8\]" $last_net
puts $chain_file "chain 8 [inst_names $insts]"
close $chain_file
utl::info FLW 952 "scan chain 8: [llength $insts] clk_mgmt flops"
