name,figure,value
tse,bench_record_cycles,960
tse,bench_sample_cycles,480
tse,cell_area_um2,1.06172e+06
tse,core_area_um2,3.68548e+06
tse,die_area_um2,3.86602e+06
tse,excepted_endpoints,8868
tse,exceptions,8
tse,hold_slack_ns,0.107427
tse,max_delays_ns,8.68
tse,period_ns,8.68
tse,power_mw,53.7929
tse,setup_slack_ns,0.820622
tse,synth_cells,54767
tse,timed_endpoints,45410
tse,wire_length_um,3.44485e+06
tse_mac2,bench_record_cycles,960
tse_mac2,bench_sample_cycles,480
tse_mac2,cell_area_um2,1.05108e+06
tse_mac2,core_area_um2,3.68548e+06
tse_mac2,die_area_um2,3.86602e+06
tse_mac2,excepted_endpoints,9060
tse_mac2,exceptions,8
tse_mac2,hold_slack_ns,0.124943
tse_mac2,max_delays_ns,8.68
tse_mac2,period_ns,8.68
tse_mac2,power_mw,35.5916
tse_mac2,setup_slack_ns,0.75038
tse_mac2,synth_cells,45641
tse_mac2,timed_endpoints,49148
tse_mac2,wire_length_um,3.35324e+06
tse_rev2,bench_record_cycles,960
tse_rev2,bench_sample_cycles,480
tse_rev2,cell_area_um2,1.07962e+06
tse_rev2,core_area_um2,3.68548e+06
tse_rev2,die_area_um2,3.86602e+06
tse_rev2,excepted_endpoints,9060
tse_rev2,exceptions,8
tse_rev2,hold_slack_ns,0.110657
tse_rev2,max_delays_ns,8.68
tse_rev2,period_ns,8.68
tse_rev2,power_mw,54.8928
tse_rev2,setup_slack_ns,0.592366
tse_rev2,synth_cells,55647
tse_rev2,timed_endpoints,46306
tse_rev2,wire_length_um,3.56796e+06
