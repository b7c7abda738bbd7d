# Azov-RS top, functional mode (ps, fF)

create_clock -name fab_clk -period 1000 [get_ports fab_clk]
create_clock -name fill_clk -period 1000 [get_ports fill_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Functional mode: the scan multiplexers select D
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl
set fab [at_mean_arrival fab_clk]
set fill [at_mean_arrival fill_clk]
set reg [at_mean_arrival reg_clk]

# Ring ports on fab_clk
set ring_in [get_ports {rw*_in_* re*_in_*}]
set ring_out [get_ports {rw*_out_* re*_out_*}]
set_input_delay {*}$fab -max 500 $ring_in
set_input_delay {*}$fab -min 0 $ring_in
set_output_delay {*}$fab -max 500 $ring_out
set_output_delay {*}$fab -min 0 $ring_out

# Tile port on fab_clk
set tile_in [get_ports -filter "direction == input" tile_*]
set tile_out [get_ports -filter "direction == output" tile_*]
set_input_delay {*}$fab -max 350 $tile_in
set_input_delay {*}$fab -min 0 $tile_in
set_output_delay {*}$fab -max 350 $tile_out
set_output_delay {*}$fab -min 0 $tile_out

# Fill bus on fill_clk
set fill_in [get_ports {fill_n_*}]
set fill_out [get_ports {fill_s_*}]
set_input_delay {*}$fill -max 450 $fill_in
set_input_delay {*}$fill -min 0 $fill_in
set_output_delay {*}$fill -max 450 $fill_out
set_output_delay {*}$fill -min 0 $fill_out

# Register port on reg_clk
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg -max 4000 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max 4000 $reg_out
set_output_delay {*}$reg -min 0 $reg_out

# Scan ports, as timed on the north edge beside the register port
set scan_delay 500
source [file join [file dirname [info script]] azov_rs_scan.sdc]

# Register port crossing
# The request, address and data arrive 4000 after a reg_clk edge and are held
# until the acknowledge. Bounding them to one fabric cycle beyond that settles
# the address and data before the synchronized request is seen.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks fab_clk]
# The acknowledge and the read data go back to reg_clk. The data is held while
# the acknowledge passes its synchronizer, so one fabric cycle of skew is safe.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks reg_clk]

# Resets
# The three reset pins are asynchronous and each lands on two-flop
# synchronizers. The bound keeps each pin within a fabric cycle of its
# synchronizers, so the partitions and the top leave reset together.
set reset_in [get_ports {fab_rst_n fill_rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# Straps
# The straps never change while the stop runs, so no clock times them. The
# bound only keeps their wires to the partitions and the register file short.
set strap_in [get_ports strap_*]
set_max_delay 1000 -ignore_clock_latency -from $strap_in
set_false_path -hold -from $strap_in
