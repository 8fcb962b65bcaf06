# First global placement of lpm_band, and the scan chain stitched by its locations

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# The pins are fixed at the floorplan, so the flow's own placement before pin
# placement is skipped; this one gives the stitch its locations.
global_placement -density $::env(PLACE_DENSITY)

# rows of the chain 3 um apart; no chain may end on a synchronizer's first stage
set chain [scan_stitch_chain [scan_flops_matching SDFH*] scan_in scan_out 3.0 {*meta_q*}]
scan_write_chain $chain $::env(RESULTS_DIR)/scan_chain.txt

# The scan enable tree is built by location once timing-driven placement is
# done; until then the placement's own buffering leaves the net alone.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
