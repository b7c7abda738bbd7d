# Timing ECO on the routed database: repair on extracted wires, reroute of what it touched, rule check

source flow/common/corners.tcl
source flow/common/reports.tcl
load_stage 9_route_detail 1 none
set_layers
set report_dir $build_dir/reports

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
read_sdc $::env(SDC_FILE)
report_corner_slack

# Each round sizes and buffers on extracted wires, routes the touched nets
# again and extracts anew, and a round that loses is taken back. Register
# paths are repaired with the hold margin first, then the port paths with one
# of their own.
# The few cells that an ECO changes may take SLVT, which repair would
# otherwise take away from the late paths that already hold it.
set_opt_config -keep_port_buffers 1 -close_reachable 1
unset_dont_use $last_resort_cells
hold_ports_aside
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin -rounds $eco_rounds \
  -route_args [list -output_drc $report_dir/eco_drc.rpt]
hold_ports_back
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_port_hold_margin -rounds $eco_rounds \
  -hold_args [list -hold_beyond $eco_port_hold_margin] -route_args [list -output_drc $report_dir/eco_drc.rpt]
extract_parasitics -for_timing
slow_hold_paths $eco_port_hold_margin $eco_setup_guard

routing_violations $report_dir/eco_drc.rpt
check_wiring
save_stage 10_route_eco

extract_parasitics -for_timing
read_sdc $::env(SDC_FILE)
clock_arrival_report $clock_port $report_dir/eco_clock.rpt
report_design_area
report_vt_share
report_corner_slack
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
