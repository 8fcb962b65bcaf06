# Refused: a new cell in a metal-only change
eco_metal_only 1
create_instance u_new BUFx2_ASAP7_75t_R
eco_connect u_new A y
