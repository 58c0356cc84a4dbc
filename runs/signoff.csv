name,figure,value
resolver,bench_one_level_per_kcycle,1000
resolver,bench_one_level_writes_per_kcycle,875
resolver,bench_two_level_per_kcycle,998
resolver,bench_two_level_writes_per_kcycle,875
resolver,bench_update_slots_per_kcycle,125
resolver,bench_walkers,16
resolver,cell_area_um2,8451.22
resolver,core_area_um2,153368
resolver,die_area_um2,157716
resolver,excepted_endpoints,0
resolver,exceptions,1
resolver,hold_slack_ns,0.005905
resolver,one_level_rate_pct,100
resolver,one_level_writes_rate_pct,100
resolver,period_ns,0.909
resolver,power_mw,111.247
resolver,setup_slack_ns,0.012941
resolver,synth_cells,38586
resolver,timed_endpoints,59506
resolver,two_level_rate_pct,99.8
resolver,two_level_writes_rate_pct,100
resolver,update_slot_use_pct,100
resolver,wire_length_um,615018
resolver_1g2,bench_one_level_per_kcycle,1000
resolver_1g2,bench_one_level_writes_per_kcycle,875
resolver_1g2,bench_two_level_per_kcycle,998
resolver_1g2,bench_two_level_writes_per_kcycle,875
resolver_1g2,bench_update_slots_per_kcycle,125
resolver_1g2,bench_walkers,16
resolver_1g2,cell_area_um2,9027.73
resolver_1g2,core_area_um2,153368
resolver_1g2,die_area_um2,157716
resolver_1g2,excepted_endpoints,0
resolver_1g2,exceptions,1
resolver_1g2,hold_slack_ns,0.01016
resolver_1g2,one_level_rate_pct,100
resolver_1g2,one_level_writes_rate_pct,100
resolver_1g2,period_ns,0.833
resolver_1g2,power_mw,121.425
resolver_1g2,setup_slack_ns,0.011269
resolver_1g2,synth_cells,38841
resolver_1g2,timed_endpoints,59506
resolver_1g2,two_level_rate_pct,99.8
resolver_1g2,two_level_writes_rate_pct,100
resolver_1g2,update_slot_use_pct,100
resolver_1g2,wire_length_um,638908
resolver_1g2_m1,bench_one_level_per_kcycle,1000
resolver_1g2_m1,bench_one_level_writes_per_kcycle,875
resolver_1g2_m1,bench_two_level_per_kcycle,998
resolver_1g2_m1,bench_two_level_writes_per_kcycle,875
resolver_1g2_m1,bench_update_slots_per_kcycle,125
resolver_1g2_m1,bench_walkers,16
resolver_1g2_m1,cell_area_um2,9027.73
resolver_1g2_m1,core_area_um2,153368
resolver_1g2_m1,die_area_um2,157716
resolver_1g2_m1,excepted_endpoints,0
resolver_1g2_m1,exceptions,1
resolver_1g2_m1,hold_slack_ns,0.01016
resolver_1g2_m1,one_level_rate_pct,100
resolver_1g2_m1,one_level_writes_rate_pct,100
resolver_1g2_m1,period_ns,0.833
resolver_1g2_m1,power_mw,121.425
resolver_1g2_m1,setup_slack_ns,0.011269
resolver_1g2_m1,synth_cells,38923
resolver_1g2_m1,timed_endpoints,59506
resolver_1g2_m1,two_level_rate_pct,99.8
resolver_1g2_m1,two_level_writes_rate_pct,100
resolver_1g2_m1,update_slot_use_pct,100
resolver_1g2_m1,wire_length_um,639028
resolver_b0,bench_one_level_per_kcycle,1000
resolver_b0,bench_one_level_writes_per_kcycle,875
resolver_b0,bench_two_level_per_kcycle,998
resolver_b0,bench_two_level_writes_per_kcycle,875
resolver_b0,bench_update_slots_per_kcycle,125
resolver_b0,bench_walkers,16
resolver_b0,cell_area_um2,8455.31
resolver_b0,core_area_um2,153368
resolver_b0,die_area_um2,157716
resolver_b0,eco_added_pct,0.0856378
resolver_b0,eco_moved_pct,0.00535236
resolver_b0,excepted_endpoints,0
resolver_b0,exceptions,1
resolver_b0,hold_slack_ns,0.002794
resolver_b0,one_level_rate_pct,100
resolver_b0,one_level_writes_rate_pct,100
resolver_b0,period_ns,0.909
resolver_b0,power_mw,111.249
resolver_b0,setup_slack_ns,0.012941
resolver_b0,synth_cells,38586
resolver_b0,timed_endpoints,59506
resolver_b0,two_level_rate_pct,99.8
resolver_b0,two_level_writes_rate_pct,100
resolver_b0,update_slot_use_pct,100
resolver_b0,wire_length_um,615075
resolver_rect,bench_one_level_per_kcycle,1000
resolver_rect,bench_one_level_writes_per_kcycle,875
resolver_rect,bench_two_level_per_kcycle,998
resolver_rect,bench_two_level_writes_per_kcycle,875
resolver_rect,bench_update_slots_per_kcycle,125
resolver_rect,bench_walkers,16
resolver_rect,cell_area_um2,8982.02
resolver_rect,core_area_um2,114587
resolver_rect,die_area_um2,118287
resolver_rect,excepted_endpoints,0
resolver_rect,exceptions,1
resolver_rect,hold_slack_ns,0.005604
resolver_rect,one_level_rate_pct,100
resolver_rect,one_level_writes_rate_pct,100
resolver_rect,period_ns,0.909
resolver_rect,power_mw,111.227
resolver_rect,setup_slack_ns,0.022161
resolver_rect,synth_cells,38829
resolver_rect,timed_endpoints,59506
resolver_rect,two_level_rate_pct,99.8
resolver_rect,two_level_writes_rate_pct,100
resolver_rect,update_slot_use_pct,100
resolver_rect,wire_length_um,613579
