run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth1,f1038e6,rs_ring,synthesis,-17,,,,,3293.9,estimate with wires and port buffers; 11182 cells
synth1,f1038e6,azov_rs,synthesis,5,,,,,3632.1,partitions timed by their budgets; 10777 cells
place1,0a2af26,rs_ring,global route,-30,,,0,,11084,placed -24 ps at SS; 213.84 x 51.84 um; utilization 37.0%
place1,810c77f,azov_rs,global route,-2,,,0,,84888,placed -10 ps at SS; 237.82 x 356.94 um; M7 over u_ring2 51.4%
place2,aabdddb,rs_ring,placement,-3.6,-12,,,,11085,offer register held inverted; 3491 flops; SLVT 11.2%; trial global route -48 ps on rw_out_data
