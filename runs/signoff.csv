name,figure,value
vector_tracker,bench_epoch_cycles,37760
vector_tracker,bench_filter_cycles,7746
vector_tracker,bench_pass_cycles,1048
vector_tracker,cell_area_um2,558322
vector_tracker,core_area_um2,6.47825e+06
vector_tracker,die_area_um2,6.58858e+06
vector_tracker,excepted_endpoints,3362
vector_tracker,exceptions,8
vector_tracker,hold_slack_ns,0.093701
vector_tracker,max_delays_ns,12
vector_tracker,period_ns,12.658
vector_tracker,power_mw,127.595
vector_tracker,setup_slack_ns,1.22175
vector_tracker,synth_cells,36631
vector_tracker,timed_endpoints,43271
vector_tracker,wire_length_um,3.83689e+06
vector_tracker_eco1,bench_epoch_cycles,37760
vector_tracker_eco1,bench_filter_cycles,7746
vector_tracker_eco1,bench_pass_cycles,1048
vector_tracker_eco1,cell_area_um2,559723
vector_tracker_eco1,core_area_um2,6.47825e+06
vector_tracker_eco1,die_area_um2,6.58858e+06
vector_tracker_eco1,excepted_endpoints,3410
vector_tracker_eco1,exceptions,8
vector_tracker_eco1,hold_slack_ns,0.088802
vector_tracker_eco1,max_delays_ns,12
vector_tracker_eco1,period_ns,12.658
vector_tracker_eco1,power_mw,127.762
vector_tracker_eco1,setup_slack_ns,1.22202
vector_tracker_eco1,synth_cells,36597
vector_tracker_eco1,timed_endpoints,43415
vector_tracker_eco1,wire_length_um,3.85775e+06
vector_tracker_l32,bench_epoch_cycles,38030
vector_tracker_l32,bench_filter_cycles,7746
vector_tracker_l32,bench_pass_cycles,1056
vector_tracker_l32,cell_area_um2,611295
vector_tracker_l32,core_area_um2,6.47825e+06
vector_tracker_l32,die_area_um2,6.58858e+06
vector_tracker_l32,excepted_endpoints,3420
vector_tracker_l32,exceptions,8
vector_tracker_l32,hold_slack_ns,0.076917
vector_tracker_l32,max_delays_ns,12
vector_tracker_l32,period_ns,12.658
vector_tracker_l32,power_mw,95.1345
vector_tracker_l32,setup_slack_ns,0.78466
vector_tracker_l32,synth_cells,40179
vector_tracker_l32,timed_endpoints,45711
vector_tracker_l32,wire_length_um,4.095e+06
vector_tracker_l32_eco1,bench_epoch_cycles,38030
vector_tracker_l32_eco1,bench_filter_cycles,7746
vector_tracker_l32_eco1,bench_pass_cycles,1056
vector_tracker_l32_eco1,cell_area_um2,611295
vector_tracker_l32_eco1,core_area_um2,6.47825e+06
vector_tracker_l32_eco1,die_area_um2,6.58858e+06
vector_tracker_l32_eco1,excepted_endpoints,3420
vector_tracker_l32_eco1,exceptions,8
vector_tracker_l32_eco1,hold_slack_ns,0.076917
vector_tracker_l32_eco1,max_delays_ns,12
vector_tracker_l32_eco1,period_ns,12.658
vector_tracker_l32_eco1,power_mw,95.1385
vector_tracker_l32_eco1,setup_slack_ns,0.786195
vector_tracker_l32_eco1,synth_cells,39467
vector_tracker_l32_eco1,timed_endpoints,45711
vector_tracker_l32_eco1,wire_length_um,4.09926e+06
vector_tracker_l32_fix,bench_epoch_cycles,38030
vector_tracker_l32_fix,bench_filter_cycles,7746
vector_tracker_l32_fix,bench_pass_cycles,1056
vector_tracker_l32_fix,cell_area_um2,610945
vector_tracker_l32_fix,core_area_um2,6.47825e+06
vector_tracker_l32_fix,die_area_um2,6.58858e+06
vector_tracker_l32_fix,excepted_endpoints,3440
vector_tracker_l32_fix,exceptions,8
vector_tracker_l32_fix,hold_slack_ns,0.08574
vector_tracker_l32_fix,max_delays_ns,12
vector_tracker_l32_fix,period_ns,12.658
vector_tracker_l32_fix,power_mw,96.207
vector_tracker_l32_fix,setup_slack_ns,0.254372
vector_tracker_l32_fix,synth_cells,39617
vector_tracker_l32_fix,timed_endpoints,46011
vector_tracker_l32_fix,wire_length_um,4.1974e+06
vector_tracker_lp,bench_epoch_cycles,37760
vector_tracker_lp,bench_filter_cycles,7746
vector_tracker_lp,bench_pass_cycles,1048
vector_tracker_lp,cell_area_um2,566501
vector_tracker_lp,core_area_um2,6.47825e+06
vector_tracker_lp,die_area_um2,6.58858e+06
vector_tracker_lp,excepted_endpoints,3410
vector_tracker_lp,exceptions,8
vector_tracker_lp,hold_slack_ns,0.076229
vector_tracker_lp,max_delays_ns,12
vector_tracker_lp,period_ns,12.658
vector_tracker_lp,power_mw,91.9651
vector_tracker_lp,setup_slack_ns,0.958181
vector_tracker_lp,synth_cells,36653
vector_tracker_lp,timed_endpoints,43621
vector_tracker_lp,wire_length_um,3.97372e+06
