name,figure,value
lpm_band,cell_area_um2,3055.43
lpm_band,core_area_um2,10669.8
lpm_band,die_area_um2,11582.1
lpm_band,excepted_endpoints,0
lpm_band,exceptions,1
lpm_band,hold_slack_ns,0.008706
lpm_band,period_ns,0.853333
lpm_band,power_mw,40.538
lpm_band,setup_slack_ns,0.033842
lpm_band,synth_cells,16681
lpm_band,timed_endpoints,18890
lpm_band,wire_length_um,115991
