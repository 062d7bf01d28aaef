name,figure,value
l2mc,bench_cycles,13546
l2mc,bench_lane_lookups_per_kcycle,991.96
l2mc,bench_latency_cycles,11
l2mc,cell_area_um2,2724.49
l2mc,core_area_um2,159424
l2mc,die_area_um2,160332
l2mc,excepted_endpoints,8
l2mc,exceptions,10
l2mc,hold_slack_ns,0.003869
l2mc,max_delays_ns,2.499
l2mc,period_ns,0.833
l2mc,power_mw,199.205
l2mc,setup_slack_ns,0.026544
l2mc,synth_cells,9567
l2mc,timed_endpoints,14220
l2mc,wire_length_um,301634
l2mc-b0,bench_cycles,13546
l2mc-b0,bench_lane_lookups_per_kcycle,991.96
l2mc-b0,bench_latency_cycles,11
l2mc-b0,cell_area_um2,2724.49
l2mc-b0,core_area_um2,159424
l2mc-b0,die_area_um2,160332
l2mc-b0,excepted_endpoints,8
l2mc-b0,exceptions,10
l2mc-b0,hold_slack_ns,0.003869
l2mc-b0,max_delays_ns,2.499
l2mc-b0,period_ns,0.833
l2mc-b0,power_mw,199.13
l2mc-b0,setup_slack_ns,0.026544
l2mc-b0,synth_cells,9588
l2mc-b0,timed_endpoints,14222
l2mc-b0,wire_length_um,302664
l2mc_1300,bench_cycles,13546
l2mc_1300,bench_lane_lookups_per_kcycle,991.96
l2mc_1300,bench_latency_cycles,11
l2mc_1300,cell_area_um2,2724.49
l2mc_1300,core_area_um2,159424
l2mc_1300,die_area_um2,160332
l2mc_1300,excepted_endpoints,8
l2mc_1300,exceptions,10
l2mc_1300,hold_slack_ns,0.003869
l2mc_1300,max_delays_ns,2.307
l2mc_1300,period_ns,0.769
l2mc_1300,power_mw,215.429
l2mc_1300,setup_slack_ns,0.004544
l2mc_1300,synth_cells,9567
l2mc_1300,timed_endpoints,14220
l2mc_1300,wire_length_um,301634
l2mc_1300-b0,bench_cycles,13546
l2mc_1300-b0,bench_lane_lookups_per_kcycle,991.96
l2mc_1300-b0,bench_latency_cycles,11
l2mc_1300-b0,cell_area_um2,2724.49
l2mc_1300-b0,core_area_um2,159424
l2mc_1300-b0,die_area_um2,160332
l2mc_1300-b0,excepted_endpoints,8
l2mc_1300-b0,exceptions,10
l2mc_1300-b0,hold_slack_ns,0.003869
l2mc_1300-b0,max_delays_ns,2.307
l2mc_1300-b0,period_ns,0.769
l2mc_1300-b0,power_mw,215.348
l2mc_1300-b0,setup_slack_ns,0.004544
l2mc_1300-b0,synth_cells,9588
l2mc_1300-b0,timed_endpoints,14222
l2mc_1300-b0,wire_length_um,302664
l2mc_lane,bench_cycles,13546
l2mc_lane,bench_lane_lookups_per_kcycle,991.96
l2mc_lane,bench_latency_cycles,11
l2mc_lane,cell_area_um2,3322.5
l2mc_lane,core_area_um2,26747.9
l2mc_lane,die_area_um2,27137.1
l2mc_lane,excepted_endpoints,0
l2mc_lane,exceptions,2
l2mc_lane,hold_slack_ns,0.008156
l2mc_lane,period_ns,0.833
l2mc_lane,power_mw,46.0232
l2mc_lane,setup_slack_ns,0.015431
l2mc_lane,synth_cells,12075
l2mc_lane,timed_endpoints,23464
l2mc_lane,wire_length_um,174449
l2mc_lane-b0,bench_cycles,13546
l2mc_lane-b0,bench_lane_lookups_per_kcycle,991.96
l2mc_lane-b0,bench_latency_cycles,11
l2mc_lane-b0,cell_area_um2,3322.5
l2mc_lane-b0,core_area_um2,26747.9
l2mc_lane-b0,die_area_um2,27137.1
l2mc_lane-b0,excepted_endpoints,0
l2mc_lane-b0,exceptions,2
l2mc_lane-b0,hold_slack_ns,0.008155
l2mc_lane-b0,period_ns,0.833
l2mc_lane-b0,power_mw,46.013
l2mc_lane-b0,setup_slack_ns,0.015423
l2mc_lane-b0,synth_cells,12093
l2mc_lane-b0,timed_endpoints,23464
l2mc_lane-b0,wire_length_um,174583
l2mc_lane_1300,bench_cycles,13546
l2mc_lane_1300,bench_lane_lookups_per_kcycle,991.96
l2mc_lane_1300,bench_latency_cycles,11
l2mc_lane_1300,cell_area_um2,3322.5
l2mc_lane_1300,core_area_um2,26747.9
l2mc_lane_1300,die_area_um2,27137.1
l2mc_lane_1300,excepted_endpoints,0
l2mc_lane_1300,exceptions,2
l2mc_lane_1300,hold_slack_ns,0.008156
l2mc_lane_1300,period_ns,0.769
l2mc_lane_1300,power_mw,49.7769
l2mc_lane_1300,setup_slack_ns,0.015431
l2mc_lane_1300,synth_cells,12075
l2mc_lane_1300,timed_endpoints,23464
l2mc_lane_1300,wire_length_um,174449
l2mc_lane_1300-b0,bench_cycles,13546
l2mc_lane_1300-b0,bench_lane_lookups_per_kcycle,991.96
l2mc_lane_1300-b0,bench_latency_cycles,11
l2mc_lane_1300-b0,cell_area_um2,3322.5
l2mc_lane_1300-b0,core_area_um2,26747.9
l2mc_lane_1300-b0,die_area_um2,27137.1
l2mc_lane_1300-b0,excepted_endpoints,0
l2mc_lane_1300-b0,exceptions,2
l2mc_lane_1300-b0,hold_slack_ns,0.008155
l2mc_lane_1300-b0,period_ns,0.769
l2mc_lane_1300-b0,power_mw,49.7658
l2mc_lane_1300-b0,setup_slack_ns,0.015423
l2mc_lane_1300-b0,synth_cells,12093
l2mc_lane_1300-b0,timed_endpoints,23464
l2mc_lane_1300-b0,wire_length_um,174583
l2mc_update,bench_cycles,13546
l2mc_update,bench_lane_lookups_per_kcycle,991.96
l2mc_update,bench_latency_cycles,11
l2mc_update,cell_area_um2,1246.68
l2mc_update,core_area_um2,11401
l2mc_update,die_area_um2,13192.3
l2mc_update,excepted_endpoints,0
l2mc_update,exceptions,2
l2mc_update,hold_slack_ns,0.012814
l2mc_update,period_ns,0.833
l2mc_update,power_mw,8.38019
l2mc_update,setup_slack_ns,0.018348
l2mc_update,synth_cells,5883
l2mc_update,timed_endpoints,7480
l2mc_update,wire_length_um,113113
l2mc_update_1300,bench_cycles,13546
l2mc_update_1300,bench_lane_lookups_per_kcycle,991.96
l2mc_update_1300,bench_latency_cycles,11
l2mc_update_1300,cell_area_um2,1246.68
l2mc_update_1300,core_area_um2,11401
l2mc_update_1300,die_area_um2,13192.3
l2mc_update_1300,excepted_endpoints,0
l2mc_update_1300,exceptions,2
l2mc_update_1300,hold_slack_ns,0.012814
l2mc_update_1300,period_ns,0.769
l2mc_update_1300,power_mw,9.03535
l2mc_update_1300,setup_slack_ns,0.018348
l2mc_update_1300,synth_cells,5883
l2mc_update_1300,timed_endpoints,7480
l2mc_update_1300,wire_length_um,113113
