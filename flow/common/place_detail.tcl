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

# The cells of the paths still within the setup margin take their SLVT
# twins, same size and footprint. Repair would spread SLVT far wider, so it
# does not run again.
set db [ord::get_db]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
        $inst swapMaster [$db findMaster ${stem}SL]
        incr swapped
      }
    }
  }
  puts "place_detail: $swapped cells on late paths made SLVT"
  if {$swapped == 0} {
    break
  }
}
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_vt_share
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

source flow/common/crossing_report.tcl

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/route_setup.rpt
