name,figure,value
deseg,bench_cycles,6703
deseg,bench_unload_cycles,134
deseg,cell_area_um2,10334.7
deseg,core_area_um2,30452.4
deseg,die_area_um2,132897
deseg,excepted_endpoints,0
deseg,exceptions,1
deseg,hold_slack_ns,0.01221
deseg,period_ns,1
deseg,power_mw,152.766
deseg,setup_slack_ns,-0.008157
deseg,synth_cells,36040
deseg,timed_endpoints,110923
deseg,wire_length_um,801531
deseg-eco,bench_cycles,6703
deseg-eco,bench_unload_cycles,134
deseg-eco,cell_area_um2,10334.7
deseg-eco,core_area_um2,30452.4
deseg-eco,die_area_um2,132897
deseg-eco,eco_changed_pct,1.02109
deseg-eco,excepted_endpoints,0
deseg-eco,exceptions,1
deseg-eco,hold_slack_ns,0.013413
deseg-eco,period_ns,1
deseg-eco,power_mw,153.205
deseg-eco,setup_slack_ns,-0.016648
deseg-eco,synth_cells,36040
deseg-eco,timed_endpoints,110923
deseg-eco,wire_length_um,801919
deseg-metal-eco,bench_cycles,6703
deseg-metal-eco,bench_unload_cycles,134
deseg-metal-eco,cell_area_um2,10334.7
deseg-metal-eco,core_area_um2,30452.4
deseg-metal-eco,die_area_um2,132897
deseg-metal-eco,excepted_endpoints,0
deseg-metal-eco,exceptions,1
deseg-metal-eco,hold_slack_ns,0.013413
deseg-metal-eco,period_ns,1
deseg-metal-eco,power_mw,153.205
deseg-metal-eco,setup_slack_ns,-0.017348
deseg-metal-eco,synth_cells,36062
deseg-metal-eco,timed_endpoints,110923
deseg-metal-eco,wire_length_um,802166
lanebank,bench_cycles,6703
lanebank,bench_unload_cycles,134
lanebank,cell_area_um2,2738.4
lanebank,core_area_um2,9470.12
lanebank,die_area_um2,9913.58
lanebank,excepted_endpoints,0
lanebank,exceptions,1
lanebank,hold_slack_ns,0.009806
lanebank,period_ns,1
lanebank,power_mw,17.3102
lanebank,setup_slack_ns,0.012778
lanebank,synth_cells,11768
lanebank,timed_endpoints,33529
lanebank,wire_length_um,112271
lanebank-eco,bench_cycles,6703
lanebank-eco,bench_unload_cycles,134
lanebank-eco,cell_area_um2,2738.44
lanebank-eco,core_area_um2,9470.12
lanebank-eco,die_area_um2,9913.58
lanebank-eco,eco_changed_pct,0.85826
lanebank-eco,excepted_endpoints,0
lanebank-eco,exceptions,1
lanebank-eco,hold_slack_ns,0.010226
lanebank-eco,period_ns,1
lanebank-eco,power_mw,17.3399
lanebank-eco,setup_slack_ns,0.00884
lanebank-eco,synth_cells,11768
lanebank-eco,timed_endpoints,33529
lanebank-eco,wire_length_um,112273
