# Trial, function kept: spare NAND2 of cluster c09 cloned from _27549_, taking over its load _27600_/A2
eco_metal_only 1

# spare inputs from the tie to the original's input nets
eco_disconnect spare_c09_nand2x1_0 A
eco_disconnect spare_c09_nand2x1_0 B
eco_connect spare_c09_nand2x1_0 A _13093_
eco_connect spare_c09_nand2x1_0 B _13059_

# one load of _27549_/Y (net _13094_) onto the clone
eco_connect spare_c09_nand2x1_0 Y eco_band_nand2_clone_y
eco_disconnect _27600_ A2
eco_connect _27600_ A2 eco_band_nand2_clone_y
