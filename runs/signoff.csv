name,figure,value
rs_ring,bench_cycles,3014
rs_ring,bench_payload_gbytes_per_s,266.4
rs_ring,cell_area_um2,2737.8
rs_ring,core_area_um2,10799.7
rs_ring,die_area_um2,11085.5
rs_ring,excepted_endpoints,0
rs_ring,exceptions,2
rs_ring,hold_slack_ns,0.001272
rs_ring,period_ns,1
rs_ring,power_mw,38.9823
rs_ring,setup_slack_ns,9.4e-05
rs_ring,synth_cells,11589
rs_ring,timed_endpoints,18310
rs_ring,wire_length_um,328398
