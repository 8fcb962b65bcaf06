# Refused: a new master in a metal-only change
eco_metal_only 1
eco_size u_inv INVx2_ASAP7_75t_R
