# azov_rs global route to M7, judged by overflow, the M7 use over the inner partitions and timing

source flow/azov_rs/corners.tcl
load_stage 8_repair
set_layers
source flow/azov_rs/clock_balance.tcl
set report_dir $build_dir/reports/route
file mkdir $report_dir

# The router stops with an error where overflow is left.
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes, rerouting only what it touched
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
check_placement -verbose

report_wire_length -global_route -summary
source flow/common/crossing_report.tcl

# The crossing layer over the inner partitions must leave room for detours.
set use [open $report_dir/layer_use.rpt]
while {[gets $use line] >= 0} {
  if {[regexp {use over (\S+): ([0-9.]+)%} $line -> name percent] && $percent > $max_crossing_use} {
    error "global_route: $crossing_layer over $name is $percent% used, above $max_crossing_use%"
  }
}
close $use

estimate_parasitics -global_routing
report_clock_balance $report_dir/balance.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

save_stage 9_global_route
