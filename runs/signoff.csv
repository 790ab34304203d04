name,figure,value
ptd,bench_input_words_per_cycle,1
ptd,bench_sequential_ipc,0.996
ptd,bench_sequential_ipc_16,0.9987
ptd,bench_sequential_ipc_32,0.998
ptd,bench_sequential_ipc_mix,0.9986
ptd,cell_area_um2,799552
ptd,core_area_um2,3.92805e+06
ptd,die_area_um2,4.09921e+06
ptd,excepted_endpoints,11908
ptd,exceptions,62
ptd,hold_slack_ns,0.085874
ptd,max_delays_ns,8
ptd,period_ns,8.474
ptd,power_mw,65.4214
ptd,setup_slack_ns,0
ptd,synth_cells,32956
ptd,timed_endpoints,50698
ptd,wire_length_um,2.83072e+06
