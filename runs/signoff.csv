name,figure,value
rhodesite_vce,bench_idle_end_ns,1.42811e+06
rhodesite_vce,bench_idle_start_ns,1.37324e+06
rhodesite_vce,bench_loop_latency_cycles,20676
rhodesite_vce,bench_pass_end_ns,1.35584e+06
rhodesite_vce,bench_pass_start_ns,1.17604e+06
rhodesite_vce,cell_area_um2,902671
rhodesite_vce,core_area_um2,3.61115e+06
rhodesite_vce,die_area_um2,3.69498e+06
rhodesite_vce,excepted_endpoints,282
rhodesite_vce,exceptions,22
rhodesite_vce,hold_slack_ns,0.059092
rhodesite_vce,max_delays_ns,144.988
rhodesite_vce,period_ns,8.695
rhodesite_vce,power_mw,10.8007
rhodesite_vce,setup_slack_ns,0.12236
rhodesite_vce,synth_cells,50340
rhodesite_vce,timed_endpoints,30221
rhodesite_vce,wire_length_um,3.54403e+06
