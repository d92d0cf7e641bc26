name,figure,value
deseg,bench_cycles,6703
deseg,bench_unload_cycles,134
deseg,cell_area_um2,9735.5
deseg,core_area_um2,30452.4
deseg,die_area_um2,132897
deseg,excepted_endpoints,0
deseg,exceptions,2
deseg,hold_slack_ns,0.013039
deseg,period_ns,1
deseg,power_mw,231.118
deseg,setup_slack_ns,0.048966
deseg,synth_cells,36664
deseg,timed_endpoints,63814
deseg,wire_length_um,767470
deseg-eco,bench_cycles,6703
deseg-eco,bench_unload_cycles,134
deseg-eco,cell_area_um2,9736.13
deseg-eco,core_area_um2,30452.4
deseg-eco,die_area_um2,132897
deseg-eco,eco_changed_pct,0.330024
deseg-eco,excepted_endpoints,0
deseg-eco,exceptions,2
deseg-eco,hold_slack_ns,0.014498
deseg-eco,period_ns,1
deseg-eco,power_mw,231.561
deseg-eco,setup_slack_ns,0.024205
deseg-eco,synth_cells,36664
deseg-eco,timed_endpoints,63814
deseg-eco,wire_length_um,767502
lanebank,bench_cycles,6695
lanebank,bench_unload_cycles,134
lanebank,cell_area_um2,2748.37
lanebank,core_area_um2,9470.12
lanebank,die_area_um2,9913.58
lanebank,excepted_endpoints,0
lanebank,exceptions,2
lanebank,hold_slack_ns,0.009244
lanebank,period_ns,1
lanebank,power_mw,27.3247
lanebank,setup_slack_ns,0.045888
lanebank,synth_cells,12309
lanebank,timed_endpoints,19238
lanebank,wire_length_um,112210
lanebank-eco,bench_cycles,6703
lanebank-eco,bench_unload_cycles,134
lanebank-eco,cell_area_um2,2799.23
lanebank-eco,core_area_um2,9470.12
lanebank-eco,die_area_um2,9913.58
lanebank-eco,eco_changed_pct,0.252505
lanebank-eco,excepted_endpoints,0
lanebank-eco,exceptions,2
lanebank-eco,hold_slack_ns,0.009043
lanebank-eco,period_ns,1
lanebank-eco,power_mw,27.3606
lanebank-eco,setup_slack_ns,0.038457
lanebank-eco,synth_cells,12277
lanebank-eco,timed_endpoints,19238
lanebank-eco,wire_length_um,111610
