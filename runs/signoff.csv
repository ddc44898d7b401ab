name,figure,value
vector_tracker,bench_epoch_cycles,37760
vector_tracker,bench_filter_cycles,7746
vector_tracker,bench_pass_cycles,1048
vector_tracker,cell_area_um2,558272
vector_tracker,core_area_um2,6.47825e+06
vector_tracker,die_area_um2,6.58858e+06
vector_tracker,excepted_endpoints,3362
vector_tracker,exceptions,8
vector_tracker,hold_slack_ns,0.093701
vector_tracker,max_delays_ns,12
vector_tracker,period_ns,12.658
vector_tracker,power_mw,127.592
vector_tracker,setup_slack_ns,1.22175
vector_tracker,synth_cells,36631
vector_tracker,timed_endpoints,43271
vector_tracker,wire_length_um,3.83657e+06
