step,start_s,wall_s
synthesis of rs_ring,0,6
layout of rs_ring: 1_floorplan,6,1
layout of rs_ring: 2_pdn,7,0
layout of rs_ring: 3_scan_swap,7,0
layout of rs_ring: 4_place_global,7,4
layout of rs_ring: 5_scan_stitch,11,1
layout of rs_ring: 6_place_detail,12,9
layout of rs_ring: 7_cts,21,26
layout of rs_ring: 8_route_global,47,28
layout of rs_ring: 9_route_detail,75,8
layout of rs_ring: 10_route_eco,83,12
layout of rs_ring: 11_finish,95,2
GDS of rs_ring,97,16
partition view, slow corner,113,5
partition view, fast corner,118,5
partition view, typical corner,123,4
release sign-off of rs_ring,127,1
synthesis of azov_rs,128,7
layout of azov_rs: 1_floorplan,135,3
layout of azov_rs: 2_pdn,138,0
layout of azov_rs: 3_scan_swap,138,1
layout of azov_rs: 4_place_global,139,6
layout of azov_rs: 5_scan_stitch,145,1
layout of azov_rs: 6_place_detail,146,16
layout of azov_rs: 7_cts,162,14
layout of azov_rs: 8_repair,176,13
layout of azov_rs: 9_global_route,189,25
layout of azov_rs: 10_detail_route,214,33
layout of azov_rs: 11_eco,247,15
layout of azov_rs: final,262,10
GDS of azov_rs,272,81
synthesis of azov_rs,353,30
layout of the ECO,383,23
GDS of the ECO,406,4924
flat timing of both levels,5330,18
four-state run of the RTL,5348,1
four-state run of the synthesized netlists,5349,1
scan shift through the partition's chains,5350,2
scan shift through every chain of the stop,5352,8
flat timing of both levels,5360,20
scan shift through every chain of the stop,5380,9
four-state run of the RTL,5389,0
four-state run of the ECO's synthesized netlist,5389,1
workload trace of the RTL against tests/cases/workload.trace,5390,11
workload trace of the base's routed netlists,5401,141
workload trace of the ECO revision's routed netlists,5542,148
bench runs of the patched tree,5690,30
DEF of rs_ring,5720,0
GDS of rs_ring,5720,16
view of rs_ring, slow corner,5736,5
view of rs_ring, typical corner,5741,5
view of rs_ring, fast corner,5746,6
func constraints of rs_ring,5752,2
shift constraints of rs_ring,5754,46
DEF of azov_rs,5800,1
GDS of azov_rs,5801,80
abstract of azov_rs,5881,0
view of azov_rs, slow corner,5881,8
view of azov_rs, typical corner,5889,8
view of azov_rs, fast corner,5897,9
func constraints of azov_rs,5906,5
shift constraints of azov_rs,5911,155
DEF of rs_ring,6066,0
GDS of rs_ring,6066,16
view of rs_ring, slow corner,6082,5
view of rs_ring, typical corner,6087,5
view of rs_ring, fast corner,6092,5
func constraints of rs_ring,6097,2
shift constraints of rs_ring,6099,46
DEF of azov_rs,6145,1
GDS of azov_rs,6146,78
abstract of azov_rs,6224,0
view of azov_rs, slow corner,6224,9
view of azov_rs, typical corner,6233,8
view of azov_rs, fast corner,6241,8
func constraints of azov_rs,6249,5
shift constraints of azov_rs,6254,157
# SIGNOFF FAIL rs_ring (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
# SIGNOFF FAIL azov_rs (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
# SIGNOFF FAIL azov_rs_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
