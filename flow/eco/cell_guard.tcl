# ECO cell guard: writes the cells of the loaded block (name, master, place, orientation, status) and fails a stage whose cells differ from them

# One line a cell: name master x y orientation status.
proc eco_cell_lines { } {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $lines]
}

proc eco_write_cells { path } {
  set channel [open $path w]
  foreach line [eco_cell_lines] {
    puts $channel $line
  }
  close $channel
}

# Fails unless the block's cells equal those in the file. Sized cells,
# allowed only when the change is not metal-only, are listed in `sized`
# and may differ in their master alone.
proc eco_check_cells { path stage {sized {}} } {
  set channel [open $path r]
  set kept {}
  foreach line [split [string trim [read $channel]] "\n"] {
    dict set kept [lindex $line 0] $line
  }
  close $channel
  set now {}
  foreach line [eco_cell_lines] {
    dict set now [lindex $line 0] $line
  }
  set faults {}
  dict for {name line} $kept {
    if { ![dict exists $now $name] } {
      lappend faults "removed $name"
      continue
    }
    set other [dict get $now $name]
    if { [lreplace $line 1 1] ne [lreplace $other 1 1] } {
      lappend faults "moved $name: [lrange $line 2 end] -> [lrange $other 2 end]"
    }
    if { [lindex $line 1] ne [lindex $other 1] && [lsearch -exact $sized $name] < 0 } {
      lappend faults "resized $name: [lindex $line 1] -> [lindex $other 1]"
    }
  }
  dict for {name line} $now {
    if { ![dict exists $kept $name] } {
      lappend faults "added $name ([lindex $line 1])"
    }
  }
  puts "eco: $stage: [dict size $now] cells, [llength $faults] changed against the start"
  if { [llength $faults] > 0 } {
    foreach fault [lrange $faults 0 19] {
      puts "eco: $stage: $fault"
    }
    utl::error FLW 301 "eco: $stage changed [llength $faults] cells; an ECO stage adds, moves and resizes none"
  }
}
