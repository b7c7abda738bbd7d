# Fillers in every gap of the rows, then the final database, DEF and netlist

source flow/common/corners.tcl
source flow/common/reports.tcl
load_stage 10_route_eco 1 none
set report_dir $build_dir/reports

filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

# A layout with routing violations or broken wires goes no further.
set violations [routing_violations $report_dir/final_drc.rpt]
set faults [check_wiring]
if {$violations > 0 || $faults > 0} {
  error "finish: $violations routing violations and $faults wiring faults"
}

save_stage 11_finish
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/final.v
