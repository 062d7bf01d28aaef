name,figure,value
l2mc,bench_cycles,13546
l2mc,bench_lane_lookups_per_kcycle,991.96
l2mc,bench_latency_cycles,11
l2mc,cell_area_um2,2747.54
l2mc,core_area_um2,159424
l2mc,die_area_um2,160332
l2mc,excepted_endpoints,8
l2mc,exceptions,10
l2mc,hold_slack_ns,0.00364
l2mc,max_delays_ns,2.499
l2mc,period_ns,0.833
l2mc,power_mw,199.823
l2mc,setup_slack_ns,0.00233
l2mc,synth_cells,9656
l2mc,timed_endpoints,14220
l2mc,wire_length_um,279936
l2mc-b0,bench_cycles,13546
l2mc-b0,bench_lane_lookups_per_kcycle,991.96
l2mc-b0,bench_latency_cycles,11
l2mc-b0,cell_area_um2,2747.54
l2mc-b0,core_area_um2,159424
l2mc-b0,die_area_um2,160332
l2mc-b0,excepted_endpoints,8
l2mc-b0,exceptions,10
l2mc-b0,hold_slack_ns,0.00364
l2mc-b0,max_delays_ns,2.499
l2mc-b0,period_ns,0.833
l2mc-b0,power_mw,199.745
l2mc-b0,setup_slack_ns,0.002423
l2mc-b0,synth_cells,9672
l2mc-b0,timed_endpoints,14222
l2mc-b0,wire_length_um,281276
l2mc_lane,bench_cycles,13546
l2mc_lane,bench_lane_lookups_per_kcycle,991.96
l2mc_lane,bench_latency_cycles,11
l2mc_lane,cell_area_um2,3341.47
l2mc_lane,core_area_um2,26747.9
l2mc_lane,die_area_um2,27137.1
l2mc_lane,excepted_endpoints,0
l2mc_lane,exceptions,2
l2mc_lane,hold_slack_ns,0.007853
l2mc_lane,period_ns,0.833
l2mc_lane,power_mw,46.1552
l2mc_lane,setup_slack_ns,0.004594
l2mc_lane,synth_cells,12160
l2mc_lane,timed_endpoints,23472
l2mc_lane,wire_length_um,173288
l2mc_lane-b0,bench_cycles,13546
l2mc_lane-b0,bench_lane_lookups_per_kcycle,991.96
l2mc_lane-b0,bench_latency_cycles,11
l2mc_lane-b0,cell_area_um2,3341.47
l2mc_lane-b0,core_area_um2,26747.9
l2mc_lane-b0,die_area_um2,27137.1
l2mc_lane-b0,excepted_endpoints,0
l2mc_lane-b0,exceptions,2
l2mc_lane-b0,hold_slack_ns,0.007852
l2mc_lane-b0,period_ns,0.833
l2mc_lane-b0,power_mw,46.1443
l2mc_lane-b0,setup_slack_ns,0.004588
l2mc_lane-b0,synth_cells,12229
l2mc_lane-b0,timed_endpoints,23472
l2mc_lane-b0,wire_length_um,173418
l2mc_update,bench_cycles,13546
l2mc_update,bench_lane_lookups_per_kcycle,991.96
l2mc_update,bench_latency_cycles,11
l2mc_update,cell_area_um2,1220.07
l2mc_update,core_area_um2,11401
l2mc_update,die_area_um2,13192.3
l2mc_update,excepted_endpoints,0
l2mc_update,exceptions,2
l2mc_update,hold_slack_ns,0.012069
l2mc_update,period_ns,0.833
l2mc_update,power_mw,8.32526
l2mc_update,setup_slack_ns,0.016995
l2mc_update,synth_cells,5826
l2mc_update,timed_endpoints,7476
l2mc_update,wire_length_um,111261
