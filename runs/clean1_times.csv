step,start_s,wall_s
synthesis of rs_ring,0,6
layout of rs_ring: 1_floorplan,6,0
layout of rs_ring: 2_pdn,6,1
layout of rs_ring: 3_scan_swap,7,0
layout of rs_ring: 4_place_global,7,5
layout of rs_ring: 5_scan_stitch,12,1
layout of rs_ring: 6_place_detail,13,12
layout of rs_ring: 7_cts,25,33
layout of rs_ring: 8_route_global,58,36
layout of rs_ring: 9_route_detail,94,7
layout of rs_ring: 10_route_eco,101,21
layout of rs_ring: 11_finish,122,3
GDS of rs_ring,125,22
partition view, slow corner,147,7
partition view, fast corner,154,7
partition view, typical corner,161,7
synthesis of azov_rs,168,11
layout of azov_rs: 1_floorplan,179,2
layout of azov_rs: 2_pdn,181,1
layout of azov_rs: 3_scan_swap,182,1
layout of azov_rs: 4_place_global,183,9
layout of azov_rs: 5_scan_stitch,192,1
layout of azov_rs: 6_place_detail,193,22
layout of azov_rs: 7_cts,215,18
layout of azov_rs: 8_repair,233,22
layout of azov_rs: 9_global_route,255,53
layout of azov_rs: 10_detail_route,308,46
layout of azov_rs: 11_eco,354,24
layout of azov_rs: final,378,10
GDS of azov_rs,388,128
sign-off of rs_ring,516,1790
sign-off of azov_rs,2306,2377
flat timing of both levels,4683,42
four-state run of the RTL,4725,1
four-state run of the synthesized netlists,4726,1
scan shift through the partition's chains,4727,4
scan shift through every chain of the stop,4731,13
make signoff: FAIL in sign-off of rs_ring,sign-off of azov_rs,4744,1
# SIGNOFF FAIL rs_ring (not signed off): 27 passed; failed: lock; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
# SIGNOFF FAIL azov_rs (not signed off): 27 passed; failed: lock, levels; open: ir; not applicable: frozen, antenna, rebuilt, faults
# make signoff: FAIL in sign-off of rs_ring,sign-off of azov_rs
