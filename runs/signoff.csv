name,figure,value
rhodesite_vce,bench_idle_end_ns,1.42811e+06
rhodesite_vce,bench_idle_start_ns,1.37382e+06
rhodesite_vce,bench_loop_latency_cycles,20742
rhodesite_vce,bench_pass_end_ns,1.35642e+06
rhodesite_vce,bench_pass_start_ns,1.17604e+06
rhodesite_vce,cell_area_um2,936290
rhodesite_vce,core_area_um2,3.63125e+06
rhodesite_vce,die_area_um2,3.71531e+06
rhodesite_vce,excepted_endpoints,290
rhodesite_vce,exceptions,22
rhodesite_vce,hold_slack_ns,0.016036
rhodesite_vce,max_delays_ns,144.988
rhodesite_vce,period_ns,8.695
rhodesite_vce,power_mw,8.18106
rhodesite_vce,setup_slack_ns,0.421716
rhodesite_vce,synth_cells,51212
rhodesite_vce,timed_endpoints,30681
rhodesite_vce,wire_length_um,3.81175e+06
rhodesite_vce_eco,bench_idle_end_ns,1.42811e+06
rhodesite_vce_eco,bench_idle_start_ns,1.37382e+06
rhodesite_vce_eco,bench_loop_latency_cycles,20742
rhodesite_vce_eco,bench_pass_end_ns,1.35642e+06
rhodesite_vce_eco,bench_pass_start_ns,1.17604e+06
rhodesite_vce_eco,cell_area_um2,929539
rhodesite_vce_eco,core_area_um2,3.63125e+06
rhodesite_vce_eco,die_area_um2,3.71531e+06
rhodesite_vce_eco,excepted_endpoints,304
rhodesite_vce_eco,exceptions,22
rhodesite_vce_eco,hold_slack_ns,0.014435
rhodesite_vce_eco,max_delays_ns,144.988
rhodesite_vce_eco,period_ns,8.695
rhodesite_vce_eco,power_mw,8.30127
rhodesite_vce_eco,setup_slack_ns,0.07795
rhodesite_vce_eco,synth_cells,51535
rhodesite_vce_eco,timed_endpoints,30733
rhodesite_vce_eco,wire_length_um,3.8457e+06
