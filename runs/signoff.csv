name,figure,value
rhodesite_vce,bench_idle_end_ns,1.42811e+06
rhodesite_vce,bench_idle_start_ns,1.37382e+06
rhodesite_vce,bench_loop_latency_cycles,20742
rhodesite_vce,bench_pass_end_ns,1.35642e+06
rhodesite_vce,bench_pass_start_ns,1.17604e+06
rhodesite_vce,cell_area_um2,896216
rhodesite_vce,core_area_um2,3.63047e+06
rhodesite_vce,die_area_um2,3.71453e+06
rhodesite_vce,excepted_endpoints,280
rhodesite_vce,exceptions,22
rhodesite_vce,hold_slack_ns,0.02718
rhodesite_vce,max_delays_ns,144.988
rhodesite_vce,period_ns,8.695
rhodesite_vce,power_mw,8.13726
rhodesite_vce,setup_slack_ns,0.1063
rhodesite_vce,synth_cells,51318
rhodesite_vce,timed_endpoints,30721
rhodesite_vce,wire_length_um,3.76756e+06
