step,start_s,wall_s
synthesis of rs_ring,0,7
layout of rs_ring: 1_floorplan,7,1
layout of rs_ring: 2_pdn,8,1
layout of rs_ring: 3_scan_swap,9,0
layout of rs_ring: 4_place_global,9,5
layout of rs_ring: 5_scan_stitch,14,0
layout of rs_ring: 6_place_detail,14,13
layout of rs_ring: 7_cts,27,34
layout of rs_ring: 8_route_global,61,41
layout of rs_ring: 9_route_detail,102,9
layout of rs_ring: 10_route_eco,111,27
layout of rs_ring: 11_finish,138,3
GDS of rs_ring,141,25
partition view, slow corner,166,7
partition view, fast corner,173,8
partition view, typical corner,181,7
release sign-off of rs_ring,188,1
synthesis of azov_rs,189,10
layout of azov_rs: 1_floorplan,199,4
layout of azov_rs: 2_pdn,203,2
layout of azov_rs: 3_scan_swap,205,0
layout of azov_rs: 4_place_global,205,11
layout of azov_rs: 5_scan_stitch,216,1
layout of azov_rs: 6_place_detail,217,29
layout of azov_rs: 7_cts,246,22
layout of azov_rs: 8_repair,268,35
layout of azov_rs: 9_global_route,303,67
layout of azov_rs: 10_detail_route,370,378
layout of azov_rs: 11_eco,748,150
layout of azov_rs: final,898,12
GDS of azov_rs,910,103
synthesis of azov_rs,1013,40
layout of the ECO,1053,37
GDS of the ECO,1090,
# SIGNOFF FAIL rs_ring (not signed off): 26 passed; failed: gatesim, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
# SIGNOFF FAIL azov_rs (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults
# the run had not ended when this was written
