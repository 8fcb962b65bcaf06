# Flow settings with signals routed up to M7
export DESIGN_NAME = lpm_band
export PLATFORM = asap7
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
