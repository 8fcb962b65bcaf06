# Refused: no declaration
eco_disconnect u_inv A
