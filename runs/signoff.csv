name,figure,value
deseg,bench_cycles,6695
deseg,bench_unload_cycles,134
deseg,cell_area_um2,9344.22
deseg,core_area_um2,30452.4
deseg,die_area_um2,132897
deseg,excepted_endpoints,0
deseg,exceptions,2
deseg,hold_slack_ns,0.014103
deseg,period_ns,1
deseg,power_mw,230.922
deseg,setup_slack_ns,0.004573
deseg,synth_cells,35301
deseg,timed_endpoints,62754
deseg,wire_length_um,765122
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
