# Detailed route, its rule check, and timing on the extracted wires

source flow/common/corners.tcl
source flow/common/reports.tcl
load_stage 8_route_global 1 none
set_layers
set report_dir $build_dir/reports

detailed_route -output_drc $report_dir/droute_drc.rpt -verbose 1
puts "route_detail: [wiring_faults] wiring faults"

# The database is written ahead of extraction, which drops the router's patches.
save_stage 9_route_detail

extract_for_timing $extraction_rules
read_sdc $::env(SDC_FILE)
report_wire_length -detailed_route -summary
clock_arrival_report $clock_port $report_dir/droute_clock.rpt
report_corner_slack
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/droute_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/droute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/droute_electrical.rpt
