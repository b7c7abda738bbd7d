# rs_ring partition, scan shift mode (ps, fF)

create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# Shift mode: the scan multiplexers select SI
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl
set fab [at_mean_arrival fab_clk]

# Ports
# The tester drives and samples every port 2000 from the edge.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$fab -max 2000 $inputs
set_input_delay {*}$fab -min 0 $inputs
set_output_delay {*}$fab -max 2000 $outputs
set_output_delay {*}$fab -min 0 $outputs
