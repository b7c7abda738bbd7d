# Detailed placement, setup repair, and a global route to judge the placement

source flow/common/setup.tcl
load_stage 5_scan_stitch
set_layers
set report_dir $build_dir/reports
file mkdir $report_dir

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

save_stage 6_place_detail
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# The route is for judging only and is not saved.
global_route -congestion_report_file $report_dir/congestion.rpt
report_wire_length -global_route -summary
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/route_setup.rpt
