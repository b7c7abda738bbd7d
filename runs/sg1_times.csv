step,start_s,wall_s
synthesis of rs_ring,0,6
layout of rs_ring: 1_floorplan,6,0
layout of rs_ring: 2_pdn,6,1
layout of rs_ring: 3_scan_swap,7,0
layout of rs_ring: 4_place_global,7,4
layout of rs_ring: 5_scan_stitch,11,1
layout of rs_ring: 6_place_detail,12,8
layout of rs_ring: 7_cts,20,27
layout of rs_ring: 8_route_global,47,29
layout of rs_ring: 9_route_detail,76,10
layout of rs_ring: 10_route_eco,86,14
layout of rs_ring: 11_finish,100,2
GDS of rs_ring,102,19
partition view, slow corner,121,6
partition view, fast corner,127,6
partition view, typical corner,133,5
signoff sign-off of rs_ring,138,0
synthesis of azov_rs,138,8
layout of azov_rs: 1_floorplan,146,2
layout of azov_rs: 2_pdn,148,1
layout of azov_rs: 3_scan_swap,149,0
layout of azov_rs: 4_place_global,149,8
layout of azov_rs: 5_scan_stitch,157,1
layout of azov_rs: 6_place_detail,158,14
layout of azov_rs: 7_cts,172,17
layout of azov_rs: 8_repair,189,17
layout of azov_rs: 9_global_route,206,19
layout of azov_rs: 10_detail_route,225,42
layout of azov_rs: 11_eco,267,28
layout of azov_rs: final,295,11
GDS of azov_rs,306,91
synthesis of azov_rs,397,33
layout of the ECO,430,28
GDS of the ECO,458,5900
flat timing of both levels,6358,17
four-state run of the RTL,6375,1
four-state run of the synthesized netlists,6376,1
scan shift through the partition's chains,6377,2
scan shift through every chain of the stop,6379,8
flat timing of both levels,6387,19
scan shift through every chain of the stop,6406,12
four-state run of the RTL,6418,1
four-state run of the ECO's synthesized netlist,6419,1
workload trace of the RTL against tests/cases/workload.trace,6420,15
workload trace of the base's routed netlists,6435,178
workload trace of the ECO revision's routed netlists,6613,187
bench runs of the patched tree,6800,26
DEF of rs_ring,6826,0
GDS of rs_ring,6826,16
view of rs_ring, slow corner,6842,5
view of rs_ring, typical corner,6847,4
view of rs_ring, fast corner,6851,5
func constraints of rs_ring,6856,3
shift constraints of rs_ring,6859,38
DEF of azov_rs,6897,2
GDS of azov_rs,6899,96
abstract of azov_rs,6995,1
view of azov_rs, slow corner,6996,9
view of azov_rs, typical corner,7005,7
view of azov_rs, fast corner,7012,9
func constraints of azov_rs,7021,6
shift constraints of azov_rs,7027,124
DEF of rs_ring,7151,0
GDS of rs_ring,7151,19
view of rs_ring, slow corner,7170,6
view of rs_ring, typical corner,7176,5
view of rs_ring, fast corner,7181,6
func constraints of rs_ring,7187,3
shift constraints of rs_ring,7190,43
DEF of azov_rs,7233,1
GDS of azov_rs,7234,98
abstract of azov_rs,7332,1
view of azov_rs, slow corner,7333,8
view of azov_rs, typical corner,7341,9
view of azov_rs, fast corner,7350,9
func constraints of azov_rs,7359,7
shift constraints of azov_rs,7366,117
make signoff: OPEN, not signed off; open: rs_ring (SIGNOFF OPEN),azov_rs (SIGNOFF OPEN),azov_rs_eco (SIGNOFF OPEN),7483,0
make signoff: PASS, both revisions at every level and every own check,7483,0
# SIGNOFF OPEN rs_ring (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
# SIGNOFF OPEN azov_rs (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
# SIGNOFF OPEN azov_rs_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults
# make signoff: OPEN, not signed off; open: rs_ring (SIGNOFF OPEN),azov_rs (SIGNOFF OPEN),azov_rs_eco (SIGNOFF OPEN)
# make signoff: PASS, both revisions at every level and every own check
