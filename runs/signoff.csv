name,figure,value
azov_rs,bench_cycles,3004
azov_rs,bench_payload_gbytes_per_s,265.9
azov_rs,cell_area_um2,6057.32
azov_rs,core_area_um2,84244.9
azov_rs,die_area_um2,84886
azov_rs,excepted_endpoints,756
azov_rs,exceptions,18
azov_rs,hold_slack_ns,0.007576
azov_rs,max_delays_ns,6
azov_rs,period_ns,1
azov_rs,power_mw,225.951
azov_rs,setup_slack_ns,0.011026
azov_rs,synth_cells,10766
azov_rs,timed_endpoints,31558
azov_rs,wire_length_um,1.09114e+06
azov_rs_eco,bench_cycles,3004
azov_rs_eco,bench_payload_gbytes_per_s,265.9
azov_rs_eco,cell_area_um2,6072.8
azov_rs_eco,core_area_um2,84244.9
azov_rs_eco,die_area_um2,84886
azov_rs_eco,excepted_endpoints,756
azov_rs_eco,exceptions,18
azov_rs_eco,hold_slack_ns,0.006985
azov_rs_eco,max_delays_ns,6
azov_rs_eco,period_ns,1
azov_rs_eco,power_mw,226.003
azov_rs_eco,setup_slack_ns,0.00852
azov_rs_eco,synth_cells,10884
azov_rs_eco,timed_endpoints,31622
azov_rs_eco,wire_length_um,1.09388e+06
rs_ring,bench_cycles,3004
rs_ring,bench_payload_gbytes_per_s,265.9
rs_ring,cell_area_um2,2737.8
rs_ring,core_area_um2,10799.7
rs_ring,die_area_um2,11085.5
rs_ring,excepted_endpoints,0
rs_ring,exceptions,2
rs_ring,hold_slack_ns,0.001272
rs_ring,period_ns,1
rs_ring,power_mw,39.1526
rs_ring,setup_slack_ns,9.4e-05
rs_ring,synth_cells,11589
rs_ring,timed_endpoints,18310
rs_ring,wire_length_um,328398
