step,start_s,wall_s
synthesis of rs_ring,0,6
layout of rs_ring: 1_floorplan,6,0
layout of rs_ring: 2_pdn,6,1
layout of rs_ring: 3_scan_swap,7,0
layout of rs_ring: 4_place_global,7,5
layout of rs_ring: 5_scan_stitch,12,1
layout of rs_ring: 6_place_detail,13,11
layout of rs_ring: 7_cts,24,33
layout of rs_ring: 8_route_global,57,36
layout of rs_ring: 9_route_detail,93,7
layout of rs_ring: 10_route_eco,100,21
layout of rs_ring: 11_finish,121,3
GDS of rs_ring,124,23
partition view, slow corner,147,6
partition view, fast corner,153,7
partition view, typical corner,160,6
release sign-off of rs_ring,166,1
synthesis of azov_rs,167,8
layout of azov_rs: 1_floorplan,175,3
layout of azov_rs: 2_pdn,178,1
layout of azov_rs: 3_scan_swap,179,1
layout of azov_rs: 4_place_global,180,10
layout of azov_rs: 5_scan_stitch,190,1
layout of azov_rs: 6_place_detail,191,38
layout of azov_rs: 7_cts,229,28
layout of azov_rs: 8_repair,257,39
layout of azov_rs: 9_global_route,296,58
layout of azov_rs: 10_detail_route,354,313
layout of azov_rs: 11_eco,667,127
layout of azov_rs: final,794,10
GDS of azov_rs,804,89
synthesis of azov_rs,893,35
layout of the ECO,928,32
GDS of the ECO,960,345
