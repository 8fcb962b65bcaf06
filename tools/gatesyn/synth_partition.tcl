# Synthesis of a partition with gatesyn at the slow corner: RTL file list and SDC in, netlist and reports out
# Usage: gatesyn synth_partition.tcl TOP FILE_LIST SDC OUT_DIR THREADS RESET MACROS KEPT_MODULES
# MACROS and KEPT_MODULES are lists, either may be empty. A macro is the name
# of a Liberty file in the platform's NLDM folder (without .lib) or the path
# of a Liberty file, such as a partition's timing view.

lassign $argv top file_list sdc_file out_dir threads reset macros kept_modules

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set report_dir $out_dir/synth_reports
file mkdir $report_dir
set_thread_count $threads

# the Liberty file of a macro given by name or by path
proc macro_liberty { lib_dir macro } {
  if { [string match *.lib $macro] } {
    if { ![file isfile $macro] } {
      error "macro Liberty $macro not found"
    }
    return $macro
  }
  return $lib_dir/$macro.lib
}

# Libraries
# The first flavour gives the flops and the time unit. The macros' Liberty is
# in ns and comes last, so that it does not set the unit.
set flavours {LVT RVT SLVT}
foreach vt $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty [macro_liberty $lib_dir $macro]
}

# Cells kept out
# The platform's small-drive cells, scan flops (swapped in after the
# floorplan), clock gates other than those the RTL places, flops without a
# scan twin, latches, and every flop that is not of the first flavour.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* ICG*}
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Registers as written
# Keep every register of the RTL, so that the sign-off RTL check can pair
# them, and store each in its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules kept apart are built in place, with the timing of the whole design.
if { [llength $kept_modules] > 0 } {
  set_keep_hierarchy -in_place {*}$kept_modules
}

set fh [open $file_list r]
set sources {}
foreach line [split [read $fh] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $fh
read_rtl -top $top {*}$sources
set_reset_inputs $reset

# the constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $sdc_file

# Asynchronous reset flop
# DFFASRHQNx1 of the first flavour is freed only in a design whose RTL has
# registers with an asynchronous reset (the top's reset synchronizers). It
# has no scan twin. Freed, it changes the mapping of other logic even where
# it is not used, so other designs keep it barred.
set rtl_async_pins [llength [all_registers -async_pins]]
if { $rtl_async_pins > 0 } {
  unset_dont_use DFFASRHQNx1_ASAP7_75t_L
}
synthesize -effort high

# Asynchronous flops
# A flop with an asynchronous set or clear is allowed only where the RTL has
# one: each must have a set or clear pin that no tie cell holds.
proc async_pin_is_free { pin } {
  set net [get_nets -of_objects $pin]
  if { [llength [get_ports -quiet -of_objects $net]] > 0 } {
    return 1
  }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set ref [get_property [$driver instance] ref_name]
    if { ![string match TIE* $ref] } {
      return 1
    }
  }
  return 0
}

proc async_flops_check { report rtl_async_pins } {
  set flops [get_cells -quiet -filter "ref_name =~ DFFASRHQN*" *]
  set fh [open $report w]
  puts $fh "rtl registers' asynchronous pins $rtl_async_pins"
  puts $fh "asynchronous flops [llength $flops]"
  set wrong {}
  foreach cell $flops {
    set name [get_full_name $cell]
    set free 0
    foreach pin [get_pins -of_objects $cell] {
      if { [lsearch -exact {SETN RESETN} [get_name $pin]] >= 0 } {
        incr free [async_pin_is_free $pin]
      }
    }
    puts $fh "$name [get_property $cell ref_name] free_controls $free"
    if { $free == 0 || $rtl_async_pins == 0 } {
      lappend wrong $name
    }
  }
  close $fh
  if { [llength $wrong] > 0 } {
    error "asynchronous flops where the RTL has no asynchronous reset: [lrange $wrong 0 9]"
  }
}

async_flops_check $report_dir/async_flops.txt $rtl_async_pins

# Results
write_netlist -flat -paths $out_dir/synth.v
report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cells.txt
report_design_area > $report_dir/area.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt
report_self_check > $report_dir/self_check.txt
