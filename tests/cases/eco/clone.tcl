# Clones u_nand on the spare, which takes over u_inv
eco_metal_only 1
eco_disconnect spare_c01_nand2_1 A
eco_disconnect spare_c01_nand2_1 B
eco_connect spare_c01_nand2_1 A a
eco_connect spare_c01_nand2_1 B b
eco_connect spare_c01_nand2_1 Y y_clone
eco_disconnect u_inv A
eco_connect u_inv A y_clone
