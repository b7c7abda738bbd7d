# Timing ECO on the routed database: repair on extracted wires, reroute of what it touched, rule check

source flow/common/corners.tcl
source flow/common/reports.tcl
load_stage 9_route_detail 1 none
set_layers
set report_dir $build_dir/reports

extract_for_timing $extraction_rules
read_sdc $::env(SDC_FILE)
report_corner_slack

# Each round sizes and buffers on extracted wires, routes the touched nets
# again and extracts anew, and a round that loses is taken back. Register
# paths are repaired with the hold margin first, then the port paths with one
# of their own.
# The few cells that an ECO changes may take SLVT, which repair would
# otherwise take away from the late paths that already hold it.
repair_settings $area_per_period
unset_dont_use $last_resort_cells
hold_ports_aside
routed_repair $eco_setup_margin $hold_margin $eco_rounds $report_dir/eco_drc.rpt
hold_ports_back
routed_repair $eco_setup_margin $eco_port_hold_margin $eco_rounds $report_dir/eco_drc.rpt $eco_port_hold_margin
extract_for_timing $extraction_rules
slow_hold_paths $eco_port_hold_margin $eco_setup_guard

routing_violations $report_dir/eco_drc.rpt
puts "eco: [wiring_faults] wiring faults"
save_stage 10_route_eco

extract_for_timing $extraction_rules
read_sdc $::env(SDC_FILE)
clock_arrival_report $clock_port $report_dir/eco_clock.rpt
report_design_area
report_vt_share
report_corner_slack
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
