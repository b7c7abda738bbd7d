# Global route, repair on its wires, and the antenna check

source flow/common/corners.tcl
source flow/common/reports.tcl
load_stage 7_cts 1 none
set_layers
set report_dir $build_dir/reports

global_route -congestion_report_file $report_dir/groute_congestion.rpt
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_corner_slack

# repair
repair_settings $area_per_period
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
swap_late_paths $route_setup_margin global_routing
repair_hold
detailed_placement
global_route -end_incremental
check_placement -verbose

# The kit's LEF has no antenna rules and the kit no diode, so any violation
# found here stops the flow until the rules and a repair come in.
set antennas [check_antennas -report_file $report_dir/groute_antennas.rpt]
if {$antennas > 0} {
  error "route_global: $antennas antenna violations"
}

estimate_parasitics -global_routing
report_wire_length -global_route -summary
clock_arrival_report $clock_port $report_dir/groute_clock.rpt
report_design_area
report_vt_share
report_corner_slack
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt

# Detailed routing starts only from a global route that nearly meets timing;
# the global router already stops on overflow.
set worst [worst_slack -max]
if {$worst < -$route_gate_slack} {
  error [format "route_global: setup %.1f ps after repair, beyond the %.1f ps that detailed routing starts from" $worst $route_gate_slack]
}

save_stage 8_route_global
