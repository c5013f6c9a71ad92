name,figure,value
rhodesite_vce,bench_idle_end_ns,1.42811e+06
rhodesite_vce,bench_idle_start_ns,1.37324e+06
rhodesite_vce,bench_loop_latency_cycles,20676
rhodesite_vce,bench_pass_end_ns,1.35584e+06
rhodesite_vce,bench_pass_start_ns,1.17604e+06
rhodesite_vce,cell_area_um2,943916
rhodesite_vce,core_area_um2,3.4411e+06
rhodesite_vce,die_area_um2,3.52293e+06
rhodesite_vce,excepted_endpoints,268
rhodesite_vce,exceptions,22
rhodesite_vce,hold_slack_ns,-0.849115
rhodesite_vce,max_delays_ns,144.988
rhodesite_vce,period_ns,8.695
rhodesite_vce,power_mw,16.5801
rhodesite_vce,setup_slack_ns,-7.03005
rhodesite_vce,synth_cells,50753
rhodesite_vce,timed_endpoints,30200
rhodesite_vce,wire_length_um,3.98345e+06
