name,figure,value
deseg,bench_cycles,6703
deseg,bench_unload_cycles,134
deseg,cell_area_um2,10372.2
deseg,core_area_um2,30452.4
deseg,die_area_um2,132897
deseg,excepted_endpoints,0
deseg,exceptions,2
deseg,hold_slack_ns,0.00927
deseg,period_ns,1
deseg,power_mw,153.3193
deseg,setup_slack_ns,0.018119
deseg,synth_cells,36483
deseg,timed_endpoints,95916
deseg,wire_length_um,819577
deseg-eco,bench_cycles,6703
deseg-eco,bench_unload_cycles,134
deseg-eco,cell_area_um2,10409.2
deseg-eco,core_area_um2,30452.4
deseg-eco,die_area_um2,132897
deseg-eco,eco_changed_pct,4.4185
deseg-eco,excepted_endpoints,0
deseg-eco,exceptions,2
deseg-eco,hold_slack_ns,0.012791
deseg-eco,period_ns,1
deseg-eco,power_mw,153.8744
deseg-eco,setup_slack_ns,0.018277
deseg-eco,synth_cells,36483
deseg-eco,timed_endpoints,95916
deseg-eco,wire_length_um,821414
deseg-metal-eco,bench_cycles,6703
deseg-metal-eco,bench_unload_cycles,134
deseg-metal-eco,cell_area_um2,10409.2
deseg-metal-eco,core_area_um2,30452.4
deseg-metal-eco,die_area_um2,132897
deseg-metal-eco,excepted_endpoints,0
deseg-metal-eco,exceptions,2
deseg-metal-eco,hold_slack_ns,0.012791
deseg-metal-eco,period_ns,1
deseg-metal-eco,power_mw,153.8738
deseg-metal-eco,setup_slack_ns,0.017796
deseg-metal-eco,synth_cells,36375
deseg-metal-eco,timed_endpoints,95916
deseg-metal-eco,wire_length_um,821603
lanebank,bench_cycles,6703
lanebank,bench_unload_cycles,134
lanebank,cell_area_um2,2759.24
lanebank,core_area_um2,9470.12
lanebank,die_area_um2,9913.58
lanebank,excepted_endpoints,0
lanebank,exceptions,2
lanebank,hold_slack_ns,0.007189
lanebank,period_ns,1
lanebank,power_mw,17.3741
lanebank,setup_slack_ns,0.009784
lanebank,synth_cells,11824
lanebank,timed_endpoints,28923
lanebank,wire_length_um,113147
lanebank-eco,bench_cycles,6703
lanebank-eco,bench_unload_cycles,134
lanebank-eco,cell_area_um2,2759.25
lanebank-eco,core_area_um2,9470.12
lanebank-eco,die_area_um2,9913.58
lanebank-eco,eco_changed_pct,0.583559
lanebank-eco,excepted_endpoints,0
lanebank-eco,exceptions,2
lanebank-eco,hold_slack_ns,0.008272
lanebank-eco,period_ns,1
lanebank-eco,power_mw,17.4036
lanebank-eco,setup_slack_ns,0.005797
lanebank-eco,synth_cells,11824
lanebank-eco,timed_endpoints,28923
lanebank-eco,wire_length_um,113139
