name,figure,value
port_group,bench_beats_per_cycle,15.728
port_group,bench_policing_cycles,8
port_group,cell_area_um2,8700
port_group,core_area_um2,32853.5
port_group,die_area_um2,33658.1
port_group,excepted_endpoints,0
port_group,exceptions,2
port_group,hold_slack_ns,0.009126
port_group,period_ns,0.97
port_group,power_mw,84.2046
port_group,setup_slack_ns,0.002355
port_group,synth_cells,39805
port_group,timed_endpoints,44836
port_group,wire_length_um,408535
switch_core,bench_beats_per_cycle,15.728
switch_core,bench_policing_cycles,8
switch_core,cell_area_um2,9851.47
switch_core,core_area_um2,197917
switch_core,die_area_um2,199961
switch_core,excepted_endpoints,8
switch_core,exceptions,6
switch_core,hold_slack_ns,0.010431
switch_core,max_delays_ns,0.97
switch_core,period_ns,0.97
switch_core,power_mw,376.757
switch_core,setup_slack_ns,0.020239
switch_core,synth_cells,49984
switch_core,timed_endpoints,38262
switch_core,wire_length_um,911227
