name,figure,value
tse,bench_record_cycles,960
tse,bench_sample_cycles,480
tse,cell_area_um2,1.12804e+06
tse,core_area_um2,3.68548e+06
tse,die_area_um2,3.86602e+06
tse,excepted_endpoints,9490
tse,exceptions,8
tse,hold_slack_ns,0.038
tse,max_delays_ns,8.68
tse,period_ns,8.68
tse,power_mw,56.8972
tse,setup_slack_ns,0.810703
tse,synth_cells,55829
tse,timed_endpoints,47460
tse,wire_length_um,3.73389e+06
