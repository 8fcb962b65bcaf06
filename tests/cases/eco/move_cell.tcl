# Refused: a move in a metal-only change
eco_metal_only 1
place_inst -name u_inv -location {4.0 1.08}
