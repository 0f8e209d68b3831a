name,figure,value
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
