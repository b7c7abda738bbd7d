step,start_s,wall_s
synthesis of rs_ring,0,9
layout of rs_ring: 1_floorplan,9,1
layout of rs_ring: 2_pdn,10,1
layout of rs_ring: 3_scan_swap,11,0
layout of rs_ring: 4_place_global,11,5
layout of rs_ring: 5_scan_stitch,16,1
layout of rs_ring: 6_place_detail,17,12
layout of rs_ring: 7_cts,29,34
layout of rs_ring: 8_route_global,63,42
layout of rs_ring: 9_route_detail,105,9
layout of rs_ring: 10_route_eco,114,24
layout of rs_ring: 11_finish,138,3
GDS of rs_ring,141,26
partition view, slow corner,167,7
partition view, fast corner,174,7
partition view, typical corner,181,6
release sign-off of rs_ring,187,1
synthesis of azov_rs,188,11
layout of azov_rs: 1_floorplan,199,3
layout of azov_rs: 2_pdn,202,2
layout of azov_rs: 3_scan_swap,204,1
layout of azov_rs: 4_place_global,205,10
layout of azov_rs: 5_scan_stitch,215,1
layout of azov_rs: 6_place_detail,216,39
layout of azov_rs: 7_cts,255,28
layout of azov_rs: 8_repair,283,43
layout of azov_rs: 9_global_route,326,95
layout of azov_rs: 10_detail_route,421,377
layout of azov_rs: 11_eco,798,145
layout of azov_rs: final,943,13
GDS of azov_rs,956,122
synthesis of azov_rs,1078,45
layout of the ECO,1123,39
GDS of the ECO,1162,5858
flat timing of both levels,7020,23
four-state run of the RTL,7043,1
four-state run of the synthesized netlists,7044,1
scan shift through the partition's chains,7045,4
scan shift through every chain of the stop,7049,13
flat timing of both levels,7062,23
scan shift through every chain of the stop,7085,15
four-state run of the RTL,7100,1
four-state run of the ECO's synthesized netlist,7101,2
workload trace of the RTL against tests/cases/workload.trace,7103,18
workload trace of the base's routed netlists,7121,197
workload trace of the ECO revision's routed netlists,7318,200
bench runs of the patched tree,7518,41
DEF of rs_ring,7559,1
GDS of rs_ring,7560,27
view of rs_ring, slow corner,7587,8
view of rs_ring, typical corner,7595,7
view of rs_ring, fast corner,7602,7
func constraints of rs_ring,7609,4
shift constraints of rs_ring,7613,66
DEF of azov_rs,7679,2
GDS of azov_rs,7681,123
abstract of azov_rs,7804,1
view of azov_rs, slow corner,7805,15
view of azov_rs, typical corner,7820,14
view of azov_rs, fast corner,7834,14
func constraints of azov_rs,7848,9
shift constraints of azov_rs,7857,227
DEF of rs_ring,8084,0
GDS of rs_ring,8084,28
view of rs_ring, slow corner,8112,7
view of rs_ring, typical corner,8119,8
view of rs_ring, fast corner,8127,8
func constraints of rs_ring,8135,4
shift constraints of rs_ring,8139,66
DEF of azov_rs,8205,1
GDS of azov_rs,8206,129
abstract of azov_rs,8335,1
view of azov_rs, slow corner,8336,13
view of azov_rs, typical corner,8349,14
view of azov_rs, fast corner,8363,14
func constraints of azov_rs,8377,10
shift constraints of azov_rs,8387,245
# SIGNOFF FAIL rs_ring (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
# SIGNOFF FAIL azov_rs (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
# SIGNOFF FAIL azov_rs_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
