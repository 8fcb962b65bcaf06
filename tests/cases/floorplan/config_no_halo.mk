# Flow settings without the rows' halo around macros
export DESIGN_NAME = lpm_band
export PLATFORM = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
