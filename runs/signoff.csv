name,figure,value
cdec,bench_ldpc_cycles,7954
cdec,bench_turbo_cycles,19679
cdec,cell_area_um2,20377.2
cdec,core_area_um2,63090.9
cdec,die_area_um2,65250.7
cdec,excepted_endpoints,3618
cdec,exceptions,10
cdec,hold_slack_ns,-0.013916
cdec,max_delays_ns,11.25
cdec,period_ns,1.25
cdec,power_mw,125.409
cdec,setup_slack_ns,0.047787
cdec,synth_cells,138802
cdec,timed_endpoints,77510
cdec,wire_length_um,1.02574e+06
