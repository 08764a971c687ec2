name,figure,value
homux,bench_line_mbps,2488.32
homux,cell_area_um2,1.40263e+06
homux,core_area_um2,4.35974e+06
homux,die_area_um2,7.84e+06
homux,excepted_endpoints,2962
homux,exceptions,49
homux,hold_slack_ns,0.051739
homux,max_delays_ns,31.4335
homux,period_ns,8.5734
homux,power_mw,100.068
homux,setup_slack_ns,0.137207
homux,synth_cells,48621
homux,timed_endpoints,55938
homux,wire_length_um,5.15748e+06
