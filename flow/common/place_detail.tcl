# Detailed placement, setup repair, and a global route to judge the placement

source flow/common/setup.tcl
load_stage 5_scan_stitch
set_layers
set report_dir $build_dir/reports
file mkdir $report_dir

detailed_placement
estimate_parasitics -placement
repair_design

# Scan enable tree
# Its upper branches reach across the die, but scan enable is held by case
# analysis in both modes, so repair sees no slew on them. Repair runs once
# more with the constant lifted, and the buffers that it adds join the
# tree, which stays dont-touch.
proc scan_enable_tree {} {
  set net [[[ord::get_db_block] findBTerm $::scan_enable_port] getNet]
  set objects {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending branch]
    lappend objects $branch
    foreach iterm [$branch getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend objects $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $objects
}
foreach object [scan_enable_tree] {
  $object setDoNotTouch 0
}
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design -slew_margin $scan_enable_slew_margin
foreach object [scan_enable_tree] {
  $object setDoNotTouch 1
}
set_case_analysis 0 [get_ports $scan_enable_port]
puts "place_detail: scan enable tree of [llength [scan_enable_tree]] nets and buffers"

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
