# Spare-cell clusters for metal-only changes: tied, fixed cells placed in the rows around given anchor points

# Each cluster can build by itself a register bit with a load enable (a flop,
# an AO22 and an inverter as the 2:1 mux, an inverter on QN) and a two-level
# cone in front of it. The kit has no 2:1 mux cell. Every input is tied low
# through the cluster's own TIELO cells, and every output is left open.
#
# The spare flops' CLK, D, SE and SI are tied low, so they load no clock net,
# are no sinks of the tree and stay out of the scan chains. A change that uses
# one connects CLK to a leaf net of the tree nearby and leaves SE low.
set ::spare_contents {
  sdfhx1  SDFHx1_ASAP7_75t_L  2
  sdfhx2  SDFHx2_ASAP7_75t_L  1
  nand2x1 NAND2x1_ASAP7_75t_L 2
  nand2x2 NAND2x2_ASAP7_75t_L 1
  nor2x1  NOR2x1_ASAP7_75t_L  2
  nor2x2  NOR2x2_ASAP7_75t_L  1
  invx1   INVx1_ASAP7_75t_L   3
  invx3   INVx3_ASAP7_75t_L   1
  bufx2   BUFx2_ASAP7_75t_L   1
  bufx4   BUFx4_ASAP7_75t_L   1
  ao22x1  AO22x1_ASAP7_75t_L  2
  aoi21x1 AOI21x1_ASAP7_75t_L 1
  oai21x1 OAI21x1_ASAP7_75t_L 1
  aoi22x1 AOI22x1_ASAP7_75t_L 1
  oai22x1 OAI22x1_ASAP7_75t_L 1
  xor2x1  XOR2x1_ASAP7_75t_L  1
  xnor2x1 XNOR2x1_ASAP7_75t_L 1
}
set ::spare_tie_master TIELOx1_ASAP7_75t_L
# Input pins a tie cell drives at most
set ::spare_tie_fanout 16

# Free spans of one row segment, as {x0 x1} in DBU, after the occupied boxes
proc spare_free_spans { row_box occupied } {
  set spans [list [list [$row_box xMin] [$row_box xMax]]]
  foreach box $occupied {
    lassign $box bx0 by0 bx1 by1
    if { $by1 <= [$row_box yMin] || $by0 >= [$row_box yMax] } {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span x0 x1
      if { $bx1 <= $x0 || $bx0 >= $x1 } {
        lappend cut $span
        continue
      }
      if { $bx0 > $x0 } {
        lappend cut [list $x0 $bx0]
      }
      if { $bx1 < $x1 } {
        lappend cut [list $bx1 $x1]
      }
    }
    set spans $cut
  }
  return $spans
}

# Boxes that spares must not overlap: placed instances, supply straps on the
# given layers (the legalizer's check of blocked layers fails a cell under a
# strap that covers its pins) and, unless allowed, placement blockages
proc spare_occupied_boxes { block allow_soft_blockages strap_layers } {
  set boxes {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire getTechLayer] == "NULL" || [[$wire getTechLayer] getName] ni $strap_layers } {
          continue
        }
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if { $allow_soft_blockages && [$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Row segments ordered by the distance of their centre line from y
proc spare_rows_near { block y } {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    lappend rows [list $distance $row]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $rows] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Places cells in the free sites nearest to the anchor, filling the rows
# nearest to it first. A row takes at most row_span DBU of a cluster, so that
# the cluster stays compact, and two sites stay free between cells for the
# router's access to their pins.
proc spare_place_cluster { block insts anchor_x anchor_y row_span occupied_name } {
  upvar 1 $occupied_name occupied
  set pending $insts
  foreach row [spare_rows_near $block $anchor_y] {
    if { [llength $pending] == 0 } {
      break
    }
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_x0 [$row_box xMin]
    foreach span [spare_free_spans $row_box $occupied] {
      lassign $span span_x0 span_x1
      # the cluster's window of this row, on the site grid
      set start [expr { max($span_x0, $anchor_x - $row_span / 2) }]
      set start [expr { $row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width }]
      set limit [expr { min($span_x1, $anchor_x + $row_span / 2) }]
      set x $start
      set left {}
      foreach inst $pending {
        set width [[$inst getMaster] getWidth]
        if { $x + $width > $limit } {
          lappend left $inst
          continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        lappend occupied [list $x [$row_box yMin] [expr { $x + $width }] [$row_box yMax]]
        set x [expr { $x + $width + 2 * $site_width }]
      }
      set pending $left
      if { [llength $pending] == 0 } {
        break
      }
    }
  }
  if { [llength $pending] > 0 } {
    utl::error FLW 192 "spare cluster at ([ord::dbu_to_microns $anchor_x], [ord::dbu_to_microns $anchor_y]) um: [llength $pending] cells found no free site"
  }
}

proc spare_new_inst { block master_name inst_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 193 "spare cells: no master $master_name"
  }
  return [odb::dbInst_create $block $master $inst_name]
}

# Input pins of an instance, supplies aside
proc spare_input_terms { inst } {
  set terms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      lappend terms $iterm
    }
  }
  return $terms
}

# Creates one cluster: its spares, its tie cells and their nets, all placed
# around the anchor. Returns the number of spares (ties aside).
proc spare_cluster { block cluster anchor_x_um anchor_y_um row_span_um occupied_name } {
  upvar 1 $occupied_name occupied
  set prefix [format "spare_c%02d" $cluster]
  set spares {}
  foreach { kind master count } $::spare_contents {
    for { set n 0 } { $n < $count } { incr n } {
      lappend spares [spare_new_inst $block $master ${prefix}_${kind}_$n]
    }
  }

  set inputs {}
  foreach inst $spares {
    set inputs [concat $inputs [spare_input_terms $inst]]
  }
  set ties {}
  set tie_count [expr { ([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout }]
  for { set n 0 } { $n < $tie_count } { incr n } {
    set tie [spare_new_inst $block $::spare_tie_master ${prefix}_tielo_$n]
    set net [odb::dbNet_create $block ${prefix}_tielo_net_$n]
    foreach iterm [$tie getITerms] {
      if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
        $iterm connect $net
      }
    }
    lappend ties [list $tie $net]
  }
  set at 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr { $at / $::spare_tie_fanout }] 1]
    incr at
  }
  foreach pair $ties {
    [lindex $pair 0] setDoNotTouch 1
    [lindex $pair 1] setDoNotTouch 1
  }

  # Ties first, so that each sits at the cluster's middle rows
  set cells {}
  foreach pair $ties {
    lappend cells [lindex $pair 0]
  }
  set cells [concat $cells $spares]
  spare_place_cluster $block $cells [ord::microns_to_dbu $anchor_x_um] [ord::microns_to_dbu $anchor_y_um] \
    [ord::microns_to_dbu $row_span_um] occupied

  # The flops stay free of dont_touch, which would stop the tree builder.
  foreach inst $spares {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
  return [llength $spares]
}

# Creates a cluster at each anchor {x y} (um) and reports the counts
proc spare_clusters { anchors row_span_um allow_soft_blockages strap_layers } {
  set block [ord::get_db_block]
  set occupied [spare_occupied_boxes $block $allow_soft_blockages $strap_layers]
  set cluster 0
  set total 0
  foreach anchor $anchors {
    lassign $anchor x y
    incr total [spare_cluster $block $cluster $x $y $row_span_um occupied]
    utl::info FLW 194 [format "spare cluster c%02d at (%.1f, %.1f) um" $cluster $x $y]
    incr cluster
  }
  global_connect
  utl::info FLW 195 "$total spare cells in $cluster clusters"
}
