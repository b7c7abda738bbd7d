step,start_s,wall_s
synthesis of rs_ring,0,5
layout of rs_ring: 1_floorplan,5,1
layout of rs_ring: 2_pdn,6,0
layout of rs_ring: 3_scan_swap,6,1
layout of rs_ring: 4_place_global,7,4
layout of rs_ring: 5_scan_stitch,11,0
layout of rs_ring: 6_place_detail,11,10
layout of rs_ring: 7_cts,21,27
layout of rs_ring: 8_route_global,48,28
layout of rs_ring: 9_route_detail,76,8
layout of rs_ring: 10_route_eco,84,14
layout of rs_ring: 11_finish,98,2
GDS of rs_ring,100,17
partition view, slow corner,117,5
partition view, fast corner,122,5
partition view, typical corner,127,5
release sign-off of rs_ring,132,0
synthesis of azov_rs,132,7
layout of azov_rs: 1_floorplan,139,3
layout of azov_rs: 2_pdn,142,1
layout of azov_rs: 3_scan_swap,143,0
layout of azov_rs: 4_place_global,143,6
layout of azov_rs: 5_scan_stitch,149,1
layout of azov_rs: 6_place_detail,150,16
layout of azov_rs: 7_cts,166,16
layout of azov_rs: 8_repair,182,12
layout of azov_rs: 9_global_route,194,28
layout of azov_rs: 10_detail_route,222,33
layout of azov_rs: 11_eco,255,16
layout of azov_rs: final,271,10
GDS of azov_rs,281,81
synthesis of azov_rs,362,30
layout of the ECO,392,24
GDS of the ECO,416,5317
flat timing of both levels,5733,22
four-state run of the RTL,5755,1
four-state run of the synthesized netlists,5756,1
scan shift through the partition's chains,5757,2
scan shift through every chain of the stop,5759,11
flat timing of both levels,5770,22
scan shift through every chain of the stop,5792,11
four-state run of the RTL,5803,0
four-state run of the ECO's synthesized netlist,5803,2
workload trace of the RTL against tests/cases/workload.trace,5805,12
workload trace of the base's routed netlists,5817,153
workload trace of the ECO revision's routed netlists,5970,167
bench runs of the patched tree,6137,32
DEF of rs_ring,6169,0
GDS of rs_ring,6169,17
view of rs_ring, slow corner,6186,5
view of rs_ring, typical corner,6191,5
view of rs_ring, fast corner,6196,5
func constraints of rs_ring,6201,2
shift constraints of rs_ring,6203,45
DEF of azov_rs,6248,1
GDS of azov_rs,6249,87
abstract of azov_rs,6336,1
view of azov_rs, slow corner,6337,8
view of azov_rs, typical corner,6345,9
view of azov_rs, fast corner,6354,9
func constraints of azov_rs,6363,6
shift constraints of azov_rs,6369,168
DEF of rs_ring,6537,1
GDS of rs_ring,6538,17
view of rs_ring, slow corner,6555,5
view of rs_ring, typical corner,6560,5
view of rs_ring, fast corner,6565,6
func constraints of rs_ring,6571,2
shift constraints of rs_ring,6573,50
DEF of azov_rs,6623,1
GDS of azov_rs,6624,92
abstract of azov_rs,6716,1
view of azov_rs, slow corner,6717,9
view of azov_rs, typical corner,6726,8
view of azov_rs, fast corner,6734,9
func constraints of azov_rs,6743,6
shift constraints of azov_rs,6749,160
# SIGNOFF FAIL rs_ring (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
# SIGNOFF FAIL azov_rs (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
# SIGNOFF FAIL azov_rs_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
