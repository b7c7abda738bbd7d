name,figure,value
azov_rs,bench_cycles,3004
azov_rs,bench_payload_gbytes_per_s,256
azov_rs,bench_ring_output_payload_gbytes_per_s,233.888
azov_rs,bench_tile_payload_gbytes_per_s,32
azov_rs,cell_area_um2,3373.37
azov_rs,core_area_um2,84244.9
azov_rs,die_area_um2,84886
azov_rs,excepted_endpoints,4764
azov_rs,exceptions,17
azov_rs,hold_slack_ns,0.003937
azov_rs,max_delays_ns,6
azov_rs,period_ns,1
azov_rs,power_mw,215.774
azov_rs,setup_slack_ns,0.042858
azov_rs,synth_cells,10842
azov_rs,timed_endpoints,34666
azov_rs,wire_length_um,1.09203e+06
azov_rs_eco,bench_cycles,3004
azov_rs_eco,bench_payload_gbytes_per_s,256
azov_rs_eco,bench_ring_output_payload_gbytes_per_s,233.888
azov_rs_eco,bench_tile_payload_gbytes_per_s,32
azov_rs_eco,cell_area_um2,3390.2
azov_rs_eco,core_area_um2,84244.9
azov_rs_eco,die_area_um2,84886
azov_rs_eco,eco_instances,187
azov_rs_eco,excepted_endpoints,4796
azov_rs_eco,exceptions,17
azov_rs_eco,hold_slack_ns,0.005186
azov_rs_eco,max_delays_ns,6
azov_rs_eco,period_ns,1
azov_rs_eco,power_mw,215.822
azov_rs_eco,setup_slack_ns,0.015983
azov_rs_eco,synth_cells,10936
azov_rs_eco,timed_endpoints,34746
azov_rs_eco,wire_length_um,1.09337e+06
rs_ring,bench_cycles,3004
rs_ring,bench_payload_gbytes_per_s,256
rs_ring,bench_ring_output_payload_gbytes_per_s,233.888
rs_ring,bench_tile_payload_gbytes_per_s,32
rs_ring,cell_area_um2,2750.05
rs_ring,core_area_um2,10799.7
rs_ring,die_area_um2,11085.5
rs_ring,excepted_endpoints,0
rs_ring,exceptions,1
rs_ring,hold_slack_ns,0.002296
rs_ring,period_ns,1
rs_ring,power_mw,38.9737
rs_ring,setup_slack_ns,0.0047
rs_ring,synth_cells,11589
rs_ring,timed_endpoints,21815
rs_ring,wire_length_um,319773
