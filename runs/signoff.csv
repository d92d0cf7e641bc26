name,figure,value
deseg,bench_cycles,6703
deseg,bench_unload_cycles,134
deseg,cell_area_um2,10508
deseg,core_area_um2,30452.4
deseg,die_area_um2,132897
deseg,excepted_endpoints,0
deseg,exceptions,1
deseg,hold_slack_ns,0.014984
deseg,period_ns,1
deseg,power_mw,152.995
deseg,setup_slack_ns,0.025131
deseg,synth_cells,36177
deseg,timed_endpoints,110923
deseg,wire_length_um,829444
deseg-eco,bench_cycles,6703
deseg-eco,bench_unload_cycles,134
deseg-eco,cell_area_um2,10511.2
deseg-eco,core_area_um2,30452.4
deseg-eco,die_area_um2,132897
deseg-eco,eco_changed_pct,1.06145
deseg-eco,excepted_endpoints,0
deseg-eco,exceptions,1
deseg-eco,hold_slack_ns,0.014941
deseg-eco,period_ns,1
deseg-eco,power_mw,153.515
deseg-eco,setup_slack_ns,0.023677
deseg-eco,synth_cells,36177
deseg-eco,timed_endpoints,110923
deseg-eco,wire_length_um,829205
deseg-metal-eco,bench_cycles,6703
deseg-metal-eco,bench_unload_cycles,134
deseg-metal-eco,cell_area_um2,10511.2
deseg-metal-eco,core_area_um2,30452.4
deseg-metal-eco,die_area_um2,132897
deseg-metal-eco,excepted_endpoints,0
deseg-metal-eco,exceptions,1
deseg-metal-eco,hold_slack_ns,0.014941
deseg-metal-eco,period_ns,1
deseg-metal-eco,power_mw,153.517
deseg-metal-eco,setup_slack_ns,0.023113
deseg-metal-eco,synth_cells,36143
deseg-metal-eco,timed_endpoints,110923
deseg-metal-eco,wire_length_um,829602
lanebank,bench_cycles,6703
lanebank,bench_unload_cycles,134
lanebank,cell_area_um2,2734.68
lanebank,core_area_um2,9470.12
lanebank,die_area_um2,9913.58
lanebank,excepted_endpoints,0
lanebank,exceptions,1
lanebank,hold_slack_ns,0.010365
lanebank,period_ns,1
lanebank,power_mw,17.3069
lanebank,setup_slack_ns,0.034364
lanebank,synth_cells,11768
lanebank,timed_endpoints,33529
lanebank,wire_length_um,113624
lanebank-eco,bench_cycles,6703
lanebank-eco,bench_unload_cycles,134
lanebank-eco,cell_area_um2,2734.71
lanebank-eco,core_area_um2,9470.12
lanebank-eco,die_area_um2,9913.58
lanebank-eco,eco_changed_pct,0.849762
lanebank-eco,excepted_endpoints,0
lanebank-eco,exceptions,1
lanebank-eco,hold_slack_ns,0.010453
lanebank-eco,period_ns,1
lanebank-eco,power_mw,17.3371
lanebank-eco,setup_slack_ns,0.030581
lanebank-eco,synth_cells,11768
lanebank-eco,timed_endpoints,33529
lanebank-eco,wire_length_um,113627
