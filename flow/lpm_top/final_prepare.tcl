# Before the final report of lpm_top: resistance of the supply mesh layers

# The extraction rules give M8 8.45e-3 and M9 8.89e-3 ohm/um; the platform's
# estimates leave both at zero, where the drop analysis stops.
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1e-10
