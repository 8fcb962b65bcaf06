# Floorplan hook of lpm_band: plain flops become scan flops

source [file join [file dirname [info script]] .. common scan_swap.tcl]

scan_swap_flops DFFHQN SDFH DFF* scan_en
