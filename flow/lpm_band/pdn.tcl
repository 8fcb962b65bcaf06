# Power grid of lpm_band: rails on M1 and M2, straps on M5 and M6, supply pins on M6

# The top joins the M6 straps from its M7 straps, which cross the partition
# vertically, so every M6 strap is a pin. The M6 to M7 vias are the top's and
# need its cut pitch (the asap7 V6 spacing rule); nothing here goes above M6.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand 2.7 um apart. At 5.4 um the capture SRAM's clock driver,
# at the end of a row beside the SRAM, sat 3.7 um from the nearest VDD strap
# and the partition's drop reached 0.508% of VDD against its 0.5% share; at
# 2.7 um it is 0.32% (run band-route-4).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grids
# The SRAMs' supply pins are M4 bars along their width. M5 straps over each
# SRAM tie them to the core's M6 straps. The 1R1W banks draw 3 mW on 281 um2,
# about three times the logic's density, so their straps are four times as
# dense. The grids' halo is narrow so that the core's straps still cross the
# rails beside each SRAM; at 2 um the rails just above the banks had no via up.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeregfile_.*} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_.*} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
