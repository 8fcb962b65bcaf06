# ECO change reader: reads a change description in a safe interpreter and returns its steps, refusing what its declared kind forbids
#
# A change description (eco/NAME/change.tcl) may use only these commands:
#   eco_metal_only 1|0          declaration, first and once
#   eco_disconnect INST PIN     takes the pin off its net
#   eco_connect INST PIN NET    puts the pin on the net; a new net is made
#   eco_size INST MASTER        swaps the master (refused when metal-only)
# Any other command, a cell creation or a move among them, is unknown in the
# safe interpreter and stops the read. Plain Tcl (set, foreach) stays usable.
# Sourced by flow/eco/apply.tcl in laypnr, and run by tclsh in the tests.

namespace eval eco_change {
  variable steps {}
  variable metal_only {}
}

proc eco_change::declare { value } {
  variable metal_only
  variable steps
  if { $metal_only ne "" } {
    error "eco: eco_metal_only given twice"
  }
  if { [llength $steps] > 0 } {
    error "eco: eco_metal_only must come before the first step"
  }
  if { $value ne "0" && $value ne "1" } {
    error "eco: eco_metal_only takes 1 or 0, not '$value'"
  }
  set metal_only $value
}

proc eco_change::require_declared { command } {
  variable metal_only
  if { $metal_only eq "" } {
    error "eco: $command before eco_metal_only"
  }
}

proc eco_change::disconnect { inst pin } {
  variable steps
  require_declared eco_disconnect
  lappend steps [list disconnect $inst $pin]
}

proc eco_change::connect { inst pin net } {
  variable steps
  require_declared eco_connect
  lappend steps [list connect $inst $pin $net]
}

# A new master changes the cell's layout, so a metal-only change refuses it.
proc eco_change::size { inst master } {
  variable steps
  variable metal_only
  require_declared eco_size
  if { $metal_only eq "1" } {
    error "eco: eco_size $inst $master refused: the change is declared metal-only"
  }
  lappend steps [list size $inst $master]
}

# Reads a description; returns a dict: metal_only (0 or 1) and steps (list of step lists).
proc eco_change::parse { path } {
  variable steps
  variable metal_only
  set steps {}
  set metal_only {}
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set reader [interp create -safe]
  $reader alias eco_metal_only eco_change::declare
  $reader alias eco_disconnect eco_change::disconnect
  $reader alias eco_connect eco_change::connect
  $reader alias eco_size eco_change::size
  set failed [catch { $reader eval $text } message]
  interp delete $reader
  if { $failed } {
    error "eco: $path refused: $message"
  }
  if { $metal_only eq "" } {
    error "eco: $path refused: no eco_metal_only declaration"
  }
  if { [llength $steps] == 0 } {
    error "eco: $path refused: no step"
  }
  return [dict create metal_only $metal_only steps $steps]
}
