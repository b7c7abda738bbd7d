step,start_s,wall_s
synthesis of rs_ring,0,5
layout of rs_ring: 1_floorplan,5,1
layout of rs_ring: 2_pdn,6,0
layout of rs_ring: 3_scan_swap,6,1
layout of rs_ring: 4_place_global,7,4
layout of rs_ring: 5_scan_stitch,11,1
layout of rs_ring: 6_place_detail,12,11
layout of rs_ring: 7_cts,23,28
layout of rs_ring: 8_route_global,51,35
layout of rs_ring: 9_route_detail,86,6
layout of rs_ring: 10_route_eco,92,19
layout of rs_ring: 11_finish,111,2
GDS of rs_ring,113,20
partition view, slow corner,133,5
partition view, fast corner,138,6
partition view, typical corner,144,6
release sign-off of rs_ring,150,0
synthesis of azov_rs,150,8
layout of azov_rs: 1_floorplan,158,3
layout of azov_rs: 2_pdn,161,1
layout of azov_rs: 3_scan_swap,162,0
layout of azov_rs: 4_place_global,162,9
layout of azov_rs: 5_scan_stitch,171,1
layout of azov_rs: 6_place_detail,172,24
layout of azov_rs: 7_cts,196,19
layout of azov_rs: 8_repair,215,31
layout of azov_rs: 9_global_route,246,60
layout of azov_rs: 10_detail_route,306,369
layout of azov_rs: 11_eco,675,146
layout of azov_rs: final,821,9
GDS of azov_rs,830,106
synthesis of azov_rs,936,44
layout of the ECO,980,38
GDS of the ECO,1018,4775
flat timing of both levels,5793,23
four-state run of the RTL,5816,1
four-state run of the synthesized netlists,5817,1
scan shift through the partition's chains,5818,3
scan shift through every chain of the stop,5821,11
flat timing of both levels,5832,24
scan shift through every chain of the stop,5856,12
four-state run of the RTL,5868,1
four-state run of the ECO's synthesized netlist,5869,1171
bench runs of the patched tree,7040,43
DEF of rs_ring,7083,0
GDS of rs_ring,7083,29
view of rs_ring, slow corner,7112,8
view of rs_ring, typical corner,7120,7
view of rs_ring, fast corner,7127,7
func constraints of rs_ring,7134,4
shift constraints of rs_ring,7138,49
DEF of azov_rs,7187,2
GDS of azov_rs,7189,98
abstract of azov_rs,7287,1
view of azov_rs, slow corner,7288,10
view of azov_rs, typical corner,7298,10
view of azov_rs, fast corner,7308,10
func constraints of azov_rs,7318,8
shift constraints of azov_rs,7326,171
DEF of rs_ring,7497,0
GDS of rs_ring,7497,20
view of rs_ring, slow corner,7517,7
view of rs_ring, typical corner,7524,6
view of rs_ring, fast corner,7530,5
func constraints of rs_ring,7535,3
shift constraints of rs_ring,7538,52
DEF of azov_rs,7590,1
GDS of azov_rs,7591,113
abstract of azov_rs,7704,1
view of azov_rs, slow corner,7705,9
view of azov_rs, typical corner,7714,9
view of azov_rs, fast corner,7723,9
func constraints of azov_rs,7732,9
shift constraints of azov_rs,7741,183
