# Before the clock tree of lpm_top: clock wires on M5 for estimates

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# and above, which has 19.
set_wire_rc -clock -layer M5
