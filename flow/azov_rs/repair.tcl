# azov_rs setup and hold repair behind the clock tree, at the slow and fast corners

source flow/azov_rs/corners.tcl
load_stage 7_cts
set_layers
source flow/azov_rs/clock_balance.tcl
set report_dir $build_dir/reports

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_balance $report_dir/repair_balance.rpt
report_design_area
report_vt_share
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/repair_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/repair_electrical.rpt

save_stage 8_repair
