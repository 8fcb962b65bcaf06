# Accepted: a new master where the change is declared not metal-only
eco_metal_only 0
eco_size u_inv INVx2_ASAP7_75t_R
