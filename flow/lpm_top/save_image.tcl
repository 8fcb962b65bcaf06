# Picture of a placed DEF in OpenROAD: DEF_FILE to IMAGE_FILE

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, partitions and pins; the supply mesh would hide them
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr { $height / 2000.0 }] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Misc/Scale bar" true] \
  $::env(IMAGE_FILE)
