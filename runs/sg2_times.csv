step,start_s,wall_s
synthesis of rs_ring,0,5
layout of rs_ring: 1_floorplan,5,1
layout of rs_ring: 2_pdn,6,1
layout of rs_ring: 3_scan_swap,7,0
layout of rs_ring: 4_place_global,7,5
layout of rs_ring: 5_scan_stitch,12,0
layout of rs_ring: 6_place_detail,12,11
layout of rs_ring: 7_cts,23,25
layout of rs_ring: 8_route_global,48,32
layout of rs_ring: 9_route_detail,80,8
layout of rs_ring: 10_route_eco,88,12
layout of rs_ring: 11_finish,100,2
GDS of rs_ring,102,21
partition view, slow corner,123,6
partition view, fast corner,129,5
partition view, typical corner,134,6
signoff sign-off of rs_ring,140,0
synthesis of azov_rs,140,10
layout of azov_rs: 1_floorplan,150,3
layout of azov_rs: 2_pdn,153,1
layout of azov_rs: 3_scan_swap,154,1
layout of azov_rs: 4_place_global,155,8
layout of azov_rs: 5_scan_stitch,163,0
layout of azov_rs: 6_place_detail,163,25
layout of azov_rs: 7_cts,188,32
layout of azov_rs: 8_repair,220,25
layout of azov_rs: 9_global_route,245,35
layout of azov_rs: 10_detail_route,280,44
layout of azov_rs: 11_eco,324,17
layout of azov_rs: final,341,9
GDS of azov_rs,350,107
synthesis of azov_rs,457,108
layout of the ECO,565,36
GDS of the ECO,601,6737
flat timing of both levels,7338,39
four-state run of the RTL,7377,3
four-state run of the synthesized netlists,7380,1
scan shift through the partition's chains,7381,4
scan shift through every chain of the stop,7385,12
flat timing of both levels,7397,39
scan shift through every chain of the stop,7436,12
four-state run of the RTL,7448,1
four-state run of the ECO's synthesized netlist,7449,2
workload trace of the RTL against tests/cases/workload.trace,7451,17
workload trace of the base's routed netlists,7468,219
workload trace of the ECO revision's routed netlists,7687,225
bench runs of the patched tree,7912,27
DEF of rs_ring,7939,1
GDS of rs_ring,7940,26
view of rs_ring, slow corner,7966,6
view of rs_ring, typical corner,7972,8
view of rs_ring, fast corner,7980,5
func constraints of rs_ring,7985,3
shift constraints of rs_ring,7988,41
DEF of azov_rs,8029,2
GDS of azov_rs,8031,118
abstract of azov_rs,8149,1
view of azov_rs, slow corner,8150,12
view of azov_rs, typical corner,8162,11
view of azov_rs, fast corner,8173,11
func constraints of azov_rs,8184,8
shift constraints of azov_rs,8192,145
DEF of rs_ring,8337,1
GDS of rs_ring,8338,19
view of rs_ring, slow corner,8357,6
view of rs_ring, typical corner,8363,5
view of rs_ring, fast corner,8368,6
func constraints of rs_ring,8374,3
shift constraints of rs_ring,8377,51
DEF of azov_rs,8428,1
GDS of azov_rs,8429,139
abstract of azov_rs,8568,1
view of azov_rs, slow corner,8569,13
view of azov_rs, typical corner,8582,11
view of azov_rs, fast corner,8593,12
func constraints of azov_rs,8605,7
shift constraints of azov_rs,8612,157
make signoff: OPEN, not signed off; open: rs_ring (SIGNOFF OPEN),azov_rs (SIGNOFF OPEN),azov_rs_eco (SIGNOFF OPEN),8769,1
# SIGNOFF OPEN rs_ring (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
# SIGNOFF OPEN azov_rs (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
# SIGNOFF OPEN azov_rs_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults
# make signoff: OPEN, not signed off; open: rs_ring (SIGNOFF OPEN),azov_rs (SIGNOFF OPEN),azov_rs_eco (SIGNOFF OPEN)
