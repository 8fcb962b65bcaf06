# Refused: a move through the database in a metal-only change
eco_metal_only 1
[[ord::get_db_block] findInst u_inv] setLocation 4000 1080
