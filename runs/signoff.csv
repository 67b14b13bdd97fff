name,figure,value
obt_tile,bench_latency_cycles,33
obt_tile,bench_node_tests_per_kcycle,1500
obt_tile,bench_random_pairing_per_kcycle,1500
obt_tile,cell_area_um2,6524.59
obt_tile,core_area_um2,9124.46
obt_tile,die_area_um2,9547.2
obt_tile,excepted_endpoints,0
obt_tile,exceptions,2
obt_tile,hold_slack_ns,0.016678
obt_tile,period_ns,0.889
obt_tile,power_mw,10.1397
obt_tile,setup_slack_ns,0.012606
obt_tile,synth_cells,30367
obt_tile,timed_endpoints,32650
obt_tile,wire_length_um,204970
obt_top,bench_latency_cycles,33
obt_top,bench_node_tests_per_kcycle,1500
obt_top,bench_random_pairing_per_kcycle,1500
obt_top,cell_area_um2,7078.53
obt_top,core_area_um2,125609
obt_top,die_area_um2,212079
obt_top,excepted_endpoints,32
obt_top,exceptions,4
obt_top,hold_slack_ns,0.010244
obt_top,period_ns,0.889
obt_top,power_mw,150.355
obt_top,setup_slack_ns,0.002797
obt_top,synth_cells,19982
obt_top,timed_endpoints,64034
obt_top,wire_length_um,2.24914e+06
obt_top16,bench_latency_cycles,33
obt_top16,bench_node_tests_per_kcycle,2000
obt_top16,bench_random_pairing_per_kcycle,2000
obt_top16,cell_area_um2,9687.78
obt_top16,core_area_um2,200732
obt_top16,die_area_um2,331399
obt_top16,excepted_endpoints,32
obt_top16,exceptions,4
obt_top16,hold_slack_ns,0.009184
obt_top16,period_ns,0.889
obt_top16,power_mw,217.119
obt_top16,setup_slack_ns,0.022148
obt_top16,synth_cells,23755
obt_top16,timed_endpoints,80802
obt_top16,wire_length_um,3.6172e+06
