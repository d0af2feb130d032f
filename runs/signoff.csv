name,figure,value
autonoe_pre,bench_burst_cycles,704
autonoe_pre,cell_area_um2,8469.84
autonoe_pre,core_area_um2,28001.1
autonoe_pre,die_area_um2,28777.5
autonoe_pre,excepted_endpoints,652
autonoe_pre,exceptions,14
autonoe_pre,hold_slack_ns,0.003009
autonoe_pre,max_delays_ns,0.941
autonoe_pre,period_ns,0.941
autonoe_pre,power_mw,53.539
autonoe_pre,setup_slack_ns,0.03705
autonoe_pre,synth_cells,45398
autonoe_pre,timed_endpoints,36784
autonoe_pre,wire_length_um,423869
autonoe_pre_compact,bench_burst_cycles,704
autonoe_pre_compact,cell_area_um2,8432.08
autonoe_pre_compact,core_area_um2,20914.1
autonoe_pre_compact,die_area_um2,21556.8
autonoe_pre_compact,excepted_endpoints,652
autonoe_pre_compact,exceptions,14
autonoe_pre_compact,hold_slack_ns,0.006822
autonoe_pre_compact,max_delays_ns,0.941
autonoe_pre_compact,period_ns,0.941
autonoe_pre_compact,power_mw,52.6275
autonoe_pre_compact,setup_slack_ns,0.035301
autonoe_pre_compact,synth_cells,45398
autonoe_pre_compact,timed_endpoints,36752
autonoe_pre_compact,wire_length_um,426361
autonoe_pre_compact_eco1,bench_burst_cycles,704
autonoe_pre_compact_eco1,cell_area_um2,8183.62
autonoe_pre_compact_eco1,core_area_um2,20914.1
autonoe_pre_compact_eco1,die_area_um2,21556.8
autonoe_pre_compact_eco1,excepted_endpoints,652
autonoe_pre_compact_eco1,exceptions,14
autonoe_pre_compact_eco1,hold_slack_ns,0.009269
autonoe_pre_compact_eco1,max_delays_ns,0.941
autonoe_pre_compact_eco1,period_ns,0.941
autonoe_pre_compact_eco1,power_mw,52.1701
autonoe_pre_compact_eco1,setup_slack_ns,0.038909
autonoe_pre_compact_eco1,synth_cells,44652
autonoe_pre_compact_eco1,timed_endpoints,36608
autonoe_pre_compact_eco1,wire_length_um,421485
autonoe_pre_eco1,bench_burst_cycles,704
autonoe_pre_eco1,cell_area_um2,8201.51
autonoe_pre_eco1,core_area_um2,28001.1
autonoe_pre_eco1,die_area_um2,28777.5
autonoe_pre_eco1,excepted_endpoints,652
autonoe_pre_eco1,exceptions,14
autonoe_pre_eco1,hold_slack_ns,0.008949
autonoe_pre_eco1,max_delays_ns,0.941
autonoe_pre_eco1,period_ns,0.941
autonoe_pre_eco1,power_mw,52.0217
autonoe_pre_eco1,setup_slack_ns,0.034106
autonoe_pre_eco1,synth_cells,44652
autonoe_pre_eco1,timed_endpoints,36608
autonoe_pre_eco1,wire_length_um,418249
autonoe_pre_fast,bench_burst_cycles,704
autonoe_pre_fast,cell_area_um2,8673.88
autonoe_pre_fast,core_area_um2,28001.1
autonoe_pre_fast,die_area_um2,28777.5
autonoe_pre_fast,excepted_endpoints,652
autonoe_pre_fast,exceptions,14
autonoe_pre_fast,hold_slack_ns,0.008598
autonoe_pre_fast,max_delays_ns,0.8
autonoe_pre_fast,period_ns,0.8
autonoe_pre_fast,power_mw,61.9765
autonoe_pre_fast,setup_slack_ns,0.018362
autonoe_pre_fast,synth_cells,47094
autonoe_pre_fast,timed_endpoints,37260
autonoe_pre_fast,wire_length_um,445855
autonoe_pre_fast_eco1,bench_burst_cycles,704
autonoe_pre_fast_eco1,cell_area_um2,8549.71
autonoe_pre_fast_eco1,core_area_um2,28001.1
autonoe_pre_fast_eco1,die_area_um2,28777.5
autonoe_pre_fast_eco1,excepted_endpoints,652
autonoe_pre_fast_eco1,exceptions,14
autonoe_pre_fast_eco1,hold_slack_ns,0.00853
autonoe_pre_fast_eco1,max_delays_ns,0.8
autonoe_pre_fast_eco1,period_ns,0.8
autonoe_pre_fast_eco1,power_mw,61.5274
autonoe_pre_fast_eco1,setup_slack_ns,0.017411
autonoe_pre_fast_eco1,synth_cells,46526
autonoe_pre_fast_eco1,timed_endpoints,37080
autonoe_pre_fast_eco1,wire_length_um,441066
