# rs_ring partition, functional mode (ps, fF)

create_clock -name fab_clk -period 1000 [get_ports fab_clk]

# Functional mode: the scan multiplexers select D
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl
set fab [at_mean_arrival fab_clk]

# Every budget below is the time left inside the partition (P), so the port
# delay is 1000 - 27 (setup uncertainty) - P. Clock skew between registers of
# different levels (40) and clock-path OCV (26) belong to the top's share.

# Minimum delays of the inputs that the top drives are derived from rel4's
# routed top at the fast corner (scripts/input_hold_delays.tcl on the rel4
# sign-off layouts). Each comment gives the earliest arrival after the copy's
# mean, plus rel4's skew from the launching register, less the top's
# repeaters and hold buffers on that path (a rebuilt top may drop them), 5%
# OCV on the data and on the clock below the band centre, and the 40 ps
# window between partitions.

# Ring ports
# Outside the top 500, top port buffer about 45, side-channel wire 5, skew 40,
# clock OCV 26: 616, which leaves P = 357 for the eject decision ahead of the
# input register and for the output register's clock-to-pin.
set ring_in [get_ports {rw_in_* re_in_*}]
set ring_out [get_ports {rw_out_* re_out_*}]
set_input_delay {*}$fab -max 616 $ring_in
set_input_delay {*}$fab -min 0 $ring_in
set_output_delay {*}$fab -max 616 $ring_out
set_output_delay {*}$fab -min 0 $ring_out

# Lane change, launch
# Input register clock-to-pin P = 110: 1000 - 27 - 110 = 863.
set offer_out [get_ports {lc_*_offer* lc_*_free*}]
set_output_delay {*}$fab -max 863 $offer_out
set_output_delay {*}$fab -min 0 $offer_out

# Lane change, receive
# The flit gets P = 150 to the output register: 823.
# Take, take direction and grant fan out over 400 mux selects, P = 310: 663.
set flit_in [get_ports {lc_data_in* lc_req_in*}]
set select_in [get_ports {lc_*_take* lc_*_grant}]
set_input_delay {*}$fab -max 823 $flit_in
set_input_delay {*}$fab -min 5 $flit_in    ;# injection head: 73.4 + 14.0 - 35.2 - 7.0 - 40 = 5.2
set_input_delay {*}$fab -max 663 $select_in
set_input_delay {*}$fab -min 7 $select_in  ;# injection head: 83.6 + 23.3 - 52.5 - 6.9 - 40 = 7.5

# Ejection queues to the merge
# Heads, valids, counts and occupancies leave from flops at the band side,
# P = 150: 823. The top then has 823 - 66 for about 220 um of wire from
# u_ring0 to the band, the merge pick and its register.
set queue_out [get_ports {ej_data_head* ej_data_valid ej_data_count* ej_req_head* ej_req_valid ej_req_count* ej_occ_*}]
set_output_delay {*}$fab -max 823 $queue_out
set_output_delay {*}$fab -min 0 $queue_out

# Pop comes back in the same cycle: valid launch 150, wire to the band 90,
# round-robin pick 100, wire back 90, skew 40, clock OCV 26: 496, P = 477.
set pop_in [get_ports {ej_data_pop ej_req_pop}]
set_input_delay {*}$fab -max 496 $pop_in
set_input_delay {*}$fab -min 18 $pop_in    ;# merge pointer: 80.2 + 21.6 - 35.7 - 7.6 - 40 = 18.6

# Error pulses to the register file
# They leave from flops like the queue outputs, P = 150: 823. The top keeps
# 823 - 66 for the wire and the 16-bit saturating count, which needed more
# than the 320 first planned for it.
set status_out [get_ports {st_sec_error st_ded_error}]
set_output_delay {*}$fab -max 823 $status_out
set_output_delay {*}$fab -min 0 $status_out

# Configuration and reset from the top
# Taken as launched by a top flop: clock-to-output 80, wire across the band
# 150, skew and clock OCV 66: 296, P = 677. The straps behind cfg_* are
# static and cfg_lane is tied, so no clock of the top launches them.
set top_in [get_ports {cfg_* fab_rst_n}]
set_input_delay {*}$fab -max 296 $top_in
set_input_delay {*}$fab -min 0 [get_ports cfg_*]
set_input_delay {*}$fab -min 10 [get_ports fab_rst_n]  ;# synchronizer: 144.9 + 24.4 - 112.1 - 7.1 - 40 = 10.2

# Scan ports
# They stand with the ring ports in functional mode: 616, P = 357.
set scan_in [get_ports {scan_in* scan_en}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$fab -max 616 $scan_in
set_input_delay {*}$fab -min 0 $scan_in
set_output_delay {*}$fab -max 616 $scan_out
set_output_delay {*}$fab -min 0 $scan_out
