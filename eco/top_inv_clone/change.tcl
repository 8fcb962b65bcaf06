# Trial, function kept: spare inverter of cluster c07 cloned from _26422_, taking over its load _26423_/B1
eco_metal_only 1

# spare input from the tie to the original's input net
eco_disconnect spare_c07_invx1_0 A
eco_connect spare_c07_invx1_0 A _11939_

# one load of _26422_/Y (net _11940_) onto the clone
eco_connect spare_c07_invx1_0 Y eco_top_inv_clone_y
eco_disconnect _26423_ B1
eco_connect _26423_ B1 eco_top_inv_clone_y
