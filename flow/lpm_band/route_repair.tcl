# After detailed route of lpm_band: setup and hold repair on extracted parasitics, the changes routed again

# The estimates of the global routes missed some short hold paths at the
# ports by up to 10 ps, so hold is repaired once more on the extraction.
# The extracted layout keeps the 5 ps that flat timing of both levels needs.
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]
