name,figure,value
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
