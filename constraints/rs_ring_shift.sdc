# rs_ring partition, scan shift mode (ps, fF)

create_clock -name fab_clk -period 10000 [get_ports fab_clk]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl
set fab [at_mean_arrival fab_clk]

# Ports
# The tester drives and samples every port 2000 from the edge, scan_en
# included. The enable is left free here, so its tree and the scan flops'
# enable checks are timed at the shift clock in this mode. Inside the
# stop the top's registers drive the lane-change, pop and reset inputs while
# they shift, through the same paths as in functional mode, and the scan
# flops keep their D hold checks, so those inputs take the minimum delays of
# rs_ring_func.sdc.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$fab -max 2000 $inputs
set_input_delay {*}$fab -min 0 [get_ports {rw_in_* re_in_* scan_in* scan_en cfg_*}]
set_input_delay {*}$fab -min 5 [get_ports {lc_data_in* lc_req_in*}]
set_input_delay {*}$fab -min 7 [get_ports {lc_*_take* lc_*_grant}]
set_input_delay {*}$fab -min 18 [get_ports {ej_data_pop ej_req_pop}]
set_input_delay {*}$fab -min 10 [get_ports fab_rst_n]
set_output_delay {*}$fab -max 2000 $outputs
set_output_delay {*}$fab -min 0 $outputs
