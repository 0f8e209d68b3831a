name,figure,value
fenugreek_pcu,bench_patch_cycles,33
fenugreek_pcu,cell_area_um2,457673
fenugreek_pcu,core_area_um2,7.46246e+06
fenugreek_pcu,die_area_um2,7.6515e+06
fenugreek_pcu,excepted_endpoints,358
fenugreek_pcu,exceptions,19
fenugreek_pcu,hold_slack_ns,0.020087
fenugreek_pcu,max_delays_ns,8
fenugreek_pcu,period_ns,8.695
fenugreek_pcu,power_mw,184.048
fenugreek_pcu,setup_slack_ns,0.035504
fenugreek_pcu,synth_cells,18876
fenugreek_pcu,timed_endpoints,27343
fenugreek_pcu,wire_length_um,2.48051e+06
pcu_chan,cell_area_um2,221954
pcu_chan,core_area_um2,1.28359e+06
pcu_chan,die_area_um2,1.29781e+06
pcu_chan,excepted_endpoints,0
pcu_chan,exceptions,6
pcu_chan,hold_slack_ns,0.131218
pcu_chan,period_ns,8.695
pcu_chan,power_mw,36.0024
pcu_chan,setup_slack_ns,0.441243
pcu_chan,synth_cells,12609
pcu_chan,timed_endpoints,10669
pcu_chan,wire_length_um,1.12757e+06
