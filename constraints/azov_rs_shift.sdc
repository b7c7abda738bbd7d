# Azov-RS top, scan shift mode (ps, fF)

create_clock -name fab_clk -period 10000 [get_ports fab_clk]
create_clock -name fill_clk -period 10000 [get_ports fill_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl
set fab [at_mean_arrival fab_clk]
set fill [at_mean_arrival fill_clk]
set reg [at_mean_arrival reg_clk]

# Ports
# The tester drives and samples every port 2000 from the edge of the clock
# that owns it.
set fab_in [get_ports -filter "direction == input" {rw*_in_* re*_in_* tile_*}]
set fab_out [get_ports -filter "direction == output" {rw*_out_* re*_out_* tile_*}]
set_input_delay {*}$fab -max 2000 $fab_in
set_input_delay {*}$fab -min 0 $fab_in
set_output_delay {*}$fab -max 2000 $fab_out
set_output_delay {*}$fab -min 0 $fab_out

set fill_in [get_ports {fill_n_*}]
set fill_out [get_ports {fill_s_*}]
set_input_delay {*}$fill -max 2000 $fill_in
set_input_delay {*}$fill -min 0 $fill_in
set_output_delay {*}$fill -max 2000 $fill_out
set_output_delay {*}$fill -min 0 $fill_out

set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg -max 2000 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max 2000 $reg_out
set_output_delay {*}$reg -min 0 $reg_out

set scan_delay 2000
source [file join [file dirname [info script]] azov_rs_scan.sdc]

# The enable is left free in this mode. It reaches scan flops and clock
# gates of every clock, so beside fab_clk it takes the same delay from
# fill_clk and reg_clk.
foreach clock {fill_clk reg_clk} {
    set edge [at_mean_arrival $clock]
    set_input_delay {*}$edge -max $scan_delay -add_delay [get_ports scan_en]
    set_input_delay {*}$edge -min 0 -add_delay [get_ports scan_en]
}

# Register port crossing
# Functional paths between reg_clk and fab_clk still exist while shifting,
# and keep the functional bounds. The inputs at 2000 plus a fabric cycle fit
# well inside 5000.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks fab_clk]
# Acknowledge and read data back to reg_clk, as in functional mode. This
# bound names its registers and not its clocks, because the top's own scan
# ports carry a 2000 delay on every clock and would otherwise fall under it
# (flat timing read -1408 ps there). Those port paths are then timed as
# ordinary paths between clocks of one 10000 period.
set reg_registers [all_registers -clock reg_clk]
set fab_registers [all_registers -clock fab_clk]
set_max_delay 1000 -ignore_clock_latency -from $fab_registers -to $reg_registers
set_false_path -hold -from $fab_registers -to $reg_registers

# Resets
# Asynchronous pins into two-flop synchronizers, bounded as in functional mode
set reset_in [get_ports {fab_rst_n fill_rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# Straps
# Static while the stop runs, so only bounded as in functional mode
set strap_in [get_ports strap_*]
set_max_delay 1000 -ignore_clock_latency -from $strap_in
set_false_path -hold -from $strap_in
