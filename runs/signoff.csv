name,figure,value
deseg,bench_cycles,6703
deseg,bench_unload_cycles,134
deseg,cell_area_um2,9975.88
deseg,core_area_um2,30452.4
deseg,die_area_um2,132897
deseg,excepted_endpoints,0
deseg,exceptions,2
deseg,hold_slack_ns,0.015837
deseg,period_ns,1
deseg,power_mw,150.957
deseg,setup_slack_ns,0.043613
deseg,synth_cells,36474
deseg,timed_endpoints,63944
deseg,wire_length_um,804689
deseg-eco,bench_cycles,6703
deseg-eco,bench_unload_cycles,134
deseg-eco,cell_area_um2,9978.67
deseg-eco,core_area_um2,30452.4
deseg-eco,die_area_um2,132897
deseg-eco,eco_changed_pct,0.523661
deseg-eco,excepted_endpoints,0
deseg-eco,exceptions,2
deseg-eco,hold_slack_ns,0.015924
deseg-eco,period_ns,1
deseg-eco,power_mw,151.46
deseg-eco,setup_slack_ns,0.033072
deseg-eco,synth_cells,36474
deseg-eco,timed_endpoints,63944
deseg-eco,wire_length_um,804655
deseg-metal-eco,bench_cycles,6703
deseg-metal-eco,bench_unload_cycles,134
deseg-metal-eco,cell_area_um2,9978.67
deseg-metal-eco,core_area_um2,30452.4
deseg-metal-eco,die_area_um2,132897
deseg-metal-eco,excepted_endpoints,0
deseg-metal-eco,exceptions,2
deseg-metal-eco,hold_slack_ns,0.015924
deseg-metal-eco,period_ns,1
deseg-metal-eco,power_mw,151.46
deseg-metal-eco,setup_slack_ns,0.033072
deseg-metal-eco,synth_cells,36593
deseg-metal-eco,timed_endpoints,63944
deseg-metal-eco,wire_length_um,804864
lanebank,bench_cycles,6703
lanebank,bench_unload_cycles,134
lanebank,cell_area_um2,2725.72
lanebank,core_area_um2,9470.12
lanebank,die_area_um2,9913.58
lanebank,excepted_endpoints,0
lanebank,exceptions,2
lanebank,hold_slack_ns,0.008913
lanebank,period_ns,1
lanebank,power_mw,17.2945
lanebank,setup_slack_ns,0.039973
lanebank,synth_cells,11760
lanebank,timed_endpoints,19282
lanebank,wire_length_um,112764
lanebank-eco,bench_cycles,6703
lanebank-eco,bench_unload_cycles,134
lanebank-eco,cell_area_um2,2725.75
lanebank-eco,core_area_um2,9470.12
lanebank-eco,die_area_um2,9913.58
lanebank-eco,eco_changed_pct,0.544218
lanebank-eco,excepted_endpoints,0
lanebank-eco,exceptions,2
lanebank-eco,hold_slack_ns,0.009382
lanebank-eco,period_ns,1
lanebank-eco,power_mw,17.324
lanebank-eco,setup_slack_ns,0.038889
lanebank-eco,synth_cells,11760
lanebank-eco,timed_endpoints,19282
lanebank-eco,wire_length_um,112765
