# Fillers in every gap of the rows, then the final database, DEF and netlist

source flow/common/corners.tcl
source flow/common/reports.tcl
load_stage 10_route_eco 1 none
set report_dir $build_dir/reports

filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

# Netlist readers refuse an instance that shares its name with a net.
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  dict set nets [$net getName] 1
}
set clashes [lmap inst [$block getInsts] {expr {[dict exists $nets [$inst getName]] ? [$inst getName] : [continue]}}]
if {[llength $clashes] > 0} {
  error "finish: [llength $clashes] instances share their names with nets, [lindex $clashes 0] the first"
}

# A layout with routing violations or broken wires goes no further.
set violations [routing_violations $report_dir/final_drc.rpt]
set faults [wiring_faults]
if {$violations > 0 || $faults > 0} {
  error "finish: $violations routing violations and $faults wiring faults"
}

save_stage 11_finish
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/final.v
