# azov_rs ECO on the routed design: repair against extracted wires, reroute what moved, route out the last violations

source flow/azov_rs/corners.tcl
source $::env(PNR_HOOKS)
load_stage 10_detail_route
set_layers
source flow/azov_rs/clock_balance.tcl
set report_dir $build_dir/reports/eco
file mkdir $report_dir
set rules $platform_dir/rcx_patterns.rules

# The kit has one set of extraction rules, so every corner reads the same SPEF.
proc extract_wires {spef} {
  global rules timing_corners
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
}

proc violation_count {file_name} {
  set file [open $file_name]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

# Violations the detailed route left
# Extraction refuses a layout with shorts, so any that are left are routed
# out first, with time for the router to go on.
routing_check $report_dir/drc_before.rpt
set left [violation_count $report_dir/drc_before.rpt]
puts "eco: $left router violations before the ECO"
if {$left > 0} {
  route_in_time $eco_route_seconds -output_drc $report_dir/drc_cleanup.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
}

define_process_corner -ext_model_index 0 X
extract_wires $build_dir/10_detail_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Buffers and nets of the scan enable tree, from its port down
proc scan_enable_cone {} {
  set cone {}
  set pending [list [[[ord::get_db_block] findBTerm $::scan_enable_port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend cone $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend cone $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $cone
}

# Repair
# Only new and resized cells may move, so the routes of the rest stay.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# The scan enable tree is kept from repair, which would take it apart for a
# constant, but on extracted wires its upper nets, which cross the die, are
# over the slew limit. Those nets alone are opened to repair_design, with
# every other net held, and the tree is closed again.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach object [scan_enable_cone] {
  $object setDoNotTouch 0
}
repair_design
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach object [scan_enable_cone] {
  $object setDoNotTouch 1
}

repair_timing_in_place -setup -setup_margin 0

# Paths still late, or within the margin, take the SLVT twins of their
# cells, which share the footprint, so no cell moves and no wire changes.
set db [ord::get_db]
for {set round 0} {$round < 3} {incr round} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
        $inst swapMaster [$db findMaster ${stem}SL]
        incr swapped
      }
    }
  }
  puts "eco: $swapped cells on late paths made SLVT"
  if {$swapped == 0} {
    break
  }
}
repair_timing_in_place -hold -hold_margin $eco_hold_margin
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

extract_wires $build_dir/11_eco.spef
report_clock_balance $report_dir/balance.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

save_stage 11_eco
