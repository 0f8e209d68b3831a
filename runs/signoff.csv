name,figure,value
fenugreek_pcu,bench_patch_cycles,33
fenugreek_pcu,cell_area_um2,474618
fenugreek_pcu,core_area_um2,7.99993e+06
fenugreek_pcu,die_area_um2,8.29188e+06
fenugreek_pcu,excepted_endpoints,948
fenugreek_pcu,exceptions,17
fenugreek_pcu,hold_slack_ns,-0.771458
fenugreek_pcu,max_delays_ns,8
fenugreek_pcu,period_ns,8.695
fenugreek_pcu,power_mw,205.105
fenugreek_pcu,setup_slack_ns,-1.1214
fenugreek_pcu,synth_cells,18887
fenugreek_pcu,timed_endpoints,34482
fenugreek_pcu,wire_length_um,2.63859e+06
pcu_chan,bench_patch_cycles,33
pcu_chan,cell_area_um2,250648
pcu_chan,core_area_um2,1.3559e+06
pcu_chan,die_area_um2,1.37042e+06
pcu_chan,excepted_endpoints,0
pcu_chan,exceptions,6
pcu_chan,hold_slack_ns,-0.004168
pcu_chan,period_ns,8.695
pcu_chan,power_mw,36.6787
pcu_chan,setup_slack_ns,0.319194
pcu_chan,synth_cells,12609
pcu_chan,timed_endpoints,10669
pcu_chan,wire_length_um,1.09297e+06
