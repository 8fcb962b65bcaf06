# Floorplan hook of lpm_top: scan flops in place of plain flops, then the readout chain

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] readout_chain.tcl]
