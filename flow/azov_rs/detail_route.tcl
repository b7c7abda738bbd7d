# azov_rs detailed route on the global routes

source flow/azov_rs/corners.tcl
load_stage 9_global_route
set_layers
set report_dir $build_dir/reports/route
file mkdir $report_dir

detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
report_wire_length -detailed_route -summary

save_stage 10_detail_route
