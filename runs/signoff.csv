name,figure,value
lpm_band,cell_area_um2,3148
lpm_band,core_area_um2,10346.4
lpm_band,die_area_um2,11246
lpm_band,excepted_endpoints,0
lpm_band,exceptions,1
lpm_band,hold_slack_ns,0.008734
lpm_band,period_ns,0.8
lpm_band,power_mw,25.0138
lpm_band,setup_slack_ns,0.043231
lpm_band,synth_cells,16965
lpm_band,timed_endpoints,18908
lpm_band,wire_length_um,115316
lpm_top,bench_snapshot_cycles,35025
lpm_top,cell_area_um2,4522.7
lpm_top,core_area_um2,116054
lpm_top,die_area_um2,116838
lpm_top,excepted_endpoints,280
lpm_top,exceptions,13
lpm_top,hold_slack_ns,0.009526
lpm_top,max_delays_ns,0.8
lpm_top,period_ns,0.8
lpm_top,power_mw,206.976
lpm_top,setup_slack_ns,0.025067
lpm_top,synth_cells,20358
lpm_top,timed_endpoints,39741
lpm_top,wire_length_um,502468
