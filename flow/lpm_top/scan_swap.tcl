# Floorplan hook of lpm_top: plain flops become scan flops

source [file join [file dirname [info script]] .. common scan_swap.tcl]

# The reset synchronizers' flops clear asynchronously and have no scan twin; they are kept.
scan_swap_flops DFFHQN SDFH DFF* scan_en

# The swap rebuilds each flop, and the constraints lose the exceptions that
# named the old instances (the register crossing). Reading them again binds
# them to the scan flops, which kept the names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
