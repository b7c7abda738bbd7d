# azov_rs fillers, final database, DEF and netlist, and the final timing on extracted wires

source flow/azov_rs/corners.tcl
load_stage 11_eco
set_layers
source flow/azov_rs/clock_balance.tcl
set report_dir $build_dir/reports/final
file mkdir $report_dir

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/final.spef
}

report_clock_balance $report_dir/balance.rpt
report_design_area
report_vt_share
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
