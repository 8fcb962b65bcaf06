# Worst register-to-register stage of a synthesized block, per pair of register groups, in sta
#
# Inputs (environment): STAGE_NETLIST, the flat netlist; STAGE_TOP, its top;
# STAGE_PERIOD_PS, a plain clock on the port clk; STAGE_OUT, the report.
# The kit's SS Liberty of all three thresholds is read, scan_en is held at 0
# and wires have no delay. A group is a register's name without its bit
# indexes and cell suffix (g_ring[k] counts as one group). Output: one line a
# start and end group, "stage_ps start -> end", worst first, where stage_ps is
# the period less the worst slack into the end group, so it holds the setup.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc read_slow_libraries { lib_dir } {
  foreach vt { LVT RVT SLVT } {
    foreach group { AO INVBUF OA SIMPLE } {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
}

# register group of a pin or instance name
proc group_of { name } {
  regsub {/[A-Za-z]+$} $name {} name
  regsub {\$_.*$} $name {} name
  while { [regsub {\[[0-9]+\]$} $name {} name] } {}
  regsub -all {g_ring\[[0-9]+\]} $name {g_ring[*]} name
  return $name
}

# the first register output or data input on a path's pins
proc launch_pin { pins } {
  foreach pin $pins {
    set name [get_full_name $pin]
    if { [regexp {/QN?$} $name] || ([string first / $name] < 0 && $name ne "clk") } {
      return $name
    }
  }
  return [get_full_name [lindex $pins 0]]
}

# worst stage of each start and end group, from one path per endpoint
proc worst_stages { period } {
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set worst [dict create]
  foreach path_end $ends {
    set start [group_of [launch_pin [[$path_end path] pins]]]
    set end [group_of [get_full_name [$path_end pin]]]
    set stage [expr { $period - 1e12 * [$path_end slack] }]
    set key "$start -> $end"
    if { ![dict exists $worst $key] || $stage > [dict get $worst $key] } {
      dict set worst $key $stage
    }
  }
  return $worst
}

read_slow_libraries $lib_dir
read_verilog $::env(STAGE_NETLIST)
link_design $::env(STAGE_TOP)
set period $::env(STAGE_PERIOD_PS)
create_clock -name clk -period $period [get_ports clk]
set_case_analysis 0 [get_ports scan_en]

set rows {}
dict for {key stage} [worst_stages $period] {
  lappend rows [list $stage $key]
}
set out [open $::env(STAGE_OUT) w]
puts $out "# worst stage per register group, $::env(STAGE_TOP), plain clock $period ps, SS, no wire delay"
foreach row [lsort -real -decreasing -index 0 $rows] {
  puts $out [format "%7.1f  %s" [lindex $row 0] [lindex $row 1]]
}
close $out
