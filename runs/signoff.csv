name,figure,value
autonoe_pre,bench_burst_cycles,704
autonoe_pre,cell_area_um2,8486.17
autonoe_pre,core_area_um2,28001.1
autonoe_pre,die_area_um2,28777.5
autonoe_pre,excepted_endpoints,628
autonoe_pre,exceptions,14
autonoe_pre,hold_slack_ns,0.007268
autonoe_pre,max_delays_ns,0.941
autonoe_pre,period_ns,0.941
autonoe_pre,power_mw,68.7567
autonoe_pre,setup_slack_ns,0.032064
autonoe_pre,synth_cells,44440
autonoe_pre,timed_endpoints,36580
autonoe_pre,wire_length_um,425140
autonoe_pre_compact,bench_burst_cycles,704
autonoe_pre_compact,cell_area_um2,8463.25
autonoe_pre_compact,core_area_um2,20914.1
autonoe_pre_compact,die_area_um2,21556.8
autonoe_pre_compact,excepted_endpoints,628
autonoe_pre_compact,exceptions,14
autonoe_pre_compact,hold_slack_ns,0.008103
autonoe_pre_compact,max_delays_ns,0.941
autonoe_pre_compact,period_ns,0.941
autonoe_pre_compact,power_mw,68.9909
autonoe_pre_compact,setup_slack_ns,0.040044
autonoe_pre_compact,synth_cells,44440
autonoe_pre_compact,timed_endpoints,36580
autonoe_pre_compact,wire_length_um,421866
autonoe_pre_fast,bench_burst_cycles,704
autonoe_pre_fast,cell_area_um2,8712.59
autonoe_pre_fast,core_area_um2,28001.1
autonoe_pre_fast,die_area_um2,28777.5
autonoe_pre_fast,excepted_endpoints,628
autonoe_pre_fast,exceptions,14
autonoe_pre_fast,hold_slack_ns,0.007447
autonoe_pre_fast,max_delays_ns,0.8
autonoe_pre_fast,period_ns,0.8
autonoe_pre_fast,power_mw,81.3049
autonoe_pre_fast,setup_slack_ns,0.015558
autonoe_pre_fast,synth_cells,46638
autonoe_pre_fast,timed_endpoints,37052
autonoe_pre_fast,wire_length_um,444148
