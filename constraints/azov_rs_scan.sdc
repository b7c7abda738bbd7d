# Scan ports of the top, each on the clocks its chain may take

# Bits 0 to 55 carry the partitions' chains, all on fab_clk.
set partition_in {}
set partition_out {}
for {set bit 0} {$bit <= 55} {incr bit} {
    lappend partition_in "scan_in\[$bit\]"
    lappend partition_out "scan_out\[$bit\]"
}
set fab_edge [at_mean_arrival fab_clk]
set_input_delay {*}$fab_edge -max $scan_delay [get_ports $partition_in]
set_input_delay {*}$fab_edge -min 0 [get_ports $partition_in]
set_output_delay {*}$fab_edge -max $scan_delay [get_ports $partition_out]
set_output_delay {*}$fab_edge -min 0 [get_ports $partition_out]
set_input_delay {*}$fab_edge -max $scan_delay [get_ports scan_en]
set_input_delay {*}$fab_edge -min 0 [get_ports scan_en]

# Bits 56 to 71 carry the top's own chains. Stitching by place decides which
# clock domain each of them serves, so every bit is timed against all three
# clocks and each chain then meets the budget of its own.
set top_in {}
set top_out {}
for {set bit 56} {$bit <= 71} {incr bit} {
    lappend top_in "scan_in\[$bit\]"
    lappend top_out "scan_out\[$bit\]"
}
foreach clock {fab_clk fill_clk reg_clk} {
    set edge [at_mean_arrival $clock]
    set_input_delay {*}$edge -max $scan_delay -add_delay [get_ports $top_in]
    set_input_delay {*}$edge -min 0 -add_delay [get_ports $top_in]
    set_output_delay {*}$edge -max $scan_delay -add_delay [get_ports $top_out]
    set_output_delay {*}$edge -min 0 -add_delay [get_ports $top_out]
}
