step,start_s,wall_s
synthesis of rs_ring,0,7
layout of rs_ring: 1_floorplan,7,1
layout of rs_ring: 2_pdn,8,0
layout of rs_ring: 3_scan_swap,8,1
layout of rs_ring: 4_place_global,9,5
layout of rs_ring: 5_scan_stitch,14,0
layout of rs_ring: 6_place_detail,14,12
layout of rs_ring: 7_cts,26,38
layout of rs_ring: 8_route_global,64,41
layout of rs_ring: 9_route_detail,105,12
layout of rs_ring: 10_route_eco,117,20
layout of rs_ring: 11_finish,137,3
GDS of rs_ring,140,25
partition view, slow corner,165,7
partition view, fast corner,172,8
partition view, typical corner,180,8
release sign-off of rs_ring,188,1
synthesis of azov_rs,189,10
layout of azov_rs: 1_floorplan,199,3
layout of azov_rs: 2_pdn,202,1
layout of azov_rs: 3_scan_swap,203,1
layout of azov_rs: 4_place_global,204,9
layout of azov_rs: 5_scan_stitch,213,1
layout of azov_rs: 6_place_detail,214,24
layout of azov_rs: 7_cts,238,25
layout of azov_rs: 8_repair,263,17
layout of azov_rs: 9_global_route,280,37
layout of azov_rs: 10_detail_route,317,44
layout of azov_rs: 11_eco,361,18
layout of azov_rs: final,379,12
GDS of azov_rs,391,103
synthesis of azov_rs,494,43
layout of the ECO,537,33
GDS of the ECO,570,5877
flat timing of both levels,6447,19
four-state run of the RTL,6466,0
four-state run of the synthesized netlists,6466,1
scan shift through the partition's chains,6467,2
scan shift through every chain of the stop,6469,9
flat timing of both levels,6478,19
scan shift through every chain of the stop,6497,9
four-state run of the RTL,6506,1
four-state run of the ECO's synthesized netlist,6507,0
workload trace of the RTL against tests/cases/workload.trace,6507,11
workload trace of the base's routed netlists,6518,149
workload trace of the ECO revision's routed netlists,6667,159
bench runs of the patched tree,6826,29
DEF of rs_ring,6855,1
GDS of rs_ring,6856,17
view of rs_ring, slow corner,6873,5
view of rs_ring, typical corner,6878,5
view of rs_ring, fast corner,6883,6
func constraints of rs_ring,6889,2
shift constraints of rs_ring,6891,46
DEF of azov_rs,6937,1
GDS of azov_rs,6938,91
abstract of azov_rs,7029,1
view of azov_rs, slow corner,7030,8
view of azov_rs, typical corner,7038,9
view of azov_rs, fast corner,7047,8
func constraints of azov_rs,7055,6
shift constraints of azov_rs,7061,159
DEF of rs_ring,7220,0
GDS of rs_ring,7220,18
view of rs_ring, slow corner,7238,5
view of rs_ring, typical corner,7243,5
view of rs_ring, fast corner,7248,5
func constraints of rs_ring,7253,2
shift constraints of rs_ring,7255,46
DEF of azov_rs,7301,1
GDS of azov_rs,7302,85
abstract of azov_rs,7387,0
view of azov_rs, slow corner,7387,8
view of azov_rs, typical corner,7395,8
view of azov_rs, fast corner,7403,8
func constraints of azov_rs,7411,6
shift constraints of azov_rs,7417,156
# SIGNOFF FAIL rs_ring (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
# SIGNOFF FAIL azov_rs (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
# SIGNOFF FAIL azov_rs_eco (not signed off): 28 passed; failed: electrical, levels, record; not applicable: antenna, rebuilt, faults
