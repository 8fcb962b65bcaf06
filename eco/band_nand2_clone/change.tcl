# Trial, function kept: spare NAND2 of cluster c09 cloned from _29017_, taking over its load _29026_/A1
eco_metal_only 1

# spare inputs from the tie to the original's input nets
eco_disconnect spare_c09_nand2x1_0 A
eco_disconnect spare_c09_nand2x1_0 B
eco_connect spare_c09_nand2x1_0 A _14734_
eco_connect spare_c09_nand2x1_0 B _14743_

# one load of _29017_/Y (net _14744_) onto the clone
eco_connect spare_c09_nand2x1_0 Y eco_band_nand2_clone_y
eco_disconnect _29026_ A1
eco_connect _29026_ A1 eco_band_nand2_clone_y
