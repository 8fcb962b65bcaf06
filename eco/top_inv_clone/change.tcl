# Trial, function kept: spare inverter of cluster c07 cloned from _23276_, taking over its load _32276_/A2
eco_metal_only 1

# spare input from the tie to the original's input net
eco_disconnect spare_c07_invx1_1 A
eco_connect spare_c07_invx1_1 A _09208_

# one load of _23276_/Y (net _09209_) onto the clone
eco_connect spare_c07_invx1_1 Y eco_top_inv_clone_y
eco_disconnect _32276_ A2
eco_connect _32276_ A2 eco_top_inv_clone_y
