# Flow settings that leave the routing layers to the platform
export DESIGN_NAME = lpm_band
export PLATFORM = asap7
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
