name,figure,value
cdec,bench_ldpc_cycles,7954
cdec,bench_turbo_cycles,19679
cdec,cell_area_um2,21548.7
cdec,core_area_um2,63090.9
cdec,die_area_um2,65250.7
cdec,excepted_endpoints,534
cdec,exceptions,11
cdec,hold_slack_ns,0.001235
cdec,max_delays_ns,1.25
cdec,period_ns,1.25
cdec,power_mw,128.051
cdec,setup_slack_ns,0.014842
cdec,synth_cells,140358
cdec,timed_endpoints,82511
cdec,wire_length_um,1.09379e+06
