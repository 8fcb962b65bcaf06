# Trial, function kept: spare inverter of cluster c07 cloned from _32780_, taking over its load _32781_/C
eco_metal_only 1

# spare input from the tie to the original's input net
eco_disconnect spare_c07_invx1_0 A
eco_connect spare_c07_invx1_0 A _19273_

# one load of _32780_/Y (net _19274_) onto the clone
eco_connect spare_c07_invx1_0 Y eco_top_inv_clone_y
eco_disconnect _32781_ C
eco_connect _32781_ C eco_top_inv_clone_y
