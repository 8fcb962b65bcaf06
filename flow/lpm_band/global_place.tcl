# After timing-driven global placement of lpm_band: the scan enable tree, and the SRAMs' blockages cut into rows for legalization

source [file join [file dirname [info script]] .. common scan_enable_tree.tcl]
source [file join [file dirname [info script]] .. common macro_util.tcl]

# Placement drops buffers, so the tree is built after it. Shift runs at
# 100 MHz, so a few strong buffers of the first flavour serve.
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]
scan_enable_tree scan_en BUFx4_ASAP7_75t_L 24
estimate_parasitics -placement

# Global placement took the SRAMs' halos and hold-buffer strips as density
# only; legalization keeps logic out of the strips' rows.
macro_blockages_for_legalization
