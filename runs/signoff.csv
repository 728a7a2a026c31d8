name,figure,value
cdec,bench_ldpc_cycles,7954
cdec,bench_turbo_cycles,19679
cdec,cell_area_um2,21416.2
cdec,core_area_um2,63090.9
cdec,die_area_um2,65250.7
cdec,excepted_endpoints,534
cdec,exceptions,11
cdec,hold_slack_ns,0.003128
cdec,max_delays_ns,1.25
cdec,period_ns,1.25
cdec,power_mw,127.934
cdec,setup_slack_ns,0.029374
cdec,synth_cells,140331
cdec,timed_endpoints,82511
cdec,wire_length_um,1.08213e+06
