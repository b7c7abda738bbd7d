# Clock tree, port budgets that follow it, and setup and hold repair at the slow and the fast corner

source flow/common/corners.tcl
source flow/common/reports.tcl
load_stage 6_place_detail 0
set_layers
set report_dir $build_dir/reports
file mkdir $report_dir

# launch registers of the tightest outputs
# The offer and free bits leave 110 ps from the clock, and their registers
# also read ring inputs at both edges, so placement leaves them midway. They
# move beside their port buffers, where the ring inputs' 357 ps pay for the wire.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach port [get_ports $pulled_outputs] {
  set buffer NULL
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL"} {
    error "cts: [get_full_name $port] has no port buffer"
  }
  lassign [$buffer getLocation] x y
  foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    $inst setLocation $x [expr {$y + $row_height}]
    incr moved
  }
}
puts "cts: $moved launch registers moved to their port buffers"
detailed_placement
estimate_parasitics -placement

# tree
# The register files stay on their clock gates. The tree builder counts the
# time behind a gate, so it starts the gates early and the files land with
# the flops. Taking their pins off during the build, as for a separate macro
# tree, left them 180 ps behind the flops.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size {*}[clock_tree_limits $clock_max_skew]
report_cts -out_file $report_dir/cts.rpt

# The tree's buffers take their SLVT twins once it is built. Each port path
# pays the clock derates on the whole insertion delay, since its reference
# register shares no clock path with it, so a faster tree gains on every
# port. Built from SLVT cells directly, the tree came out a level deeper.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {[regexp {^(BUF.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
    $inst swapMaster [$db findMaster ${stem}SL]
    incr swapped
  }
}
puts "cts: $swapped clock buffers made SLVT"

# The port delays count from the registers' mean clock arrival once the tree
# stands, measured on estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
clock_arrival_report $clock_port $report_dir/cts_clock.rpt
report_corner_slack

# repair
# Repair goes on past the few ends it cannot close (the offer paths), which
# would otherwise hold it to the worst end alone. Port buffers stay for the top.
repair_settings $area_per_period
repair_design
repair_timing -setup -setup_margin $setup_margin
swap_late_paths $setup_margin placement
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
clock_arrival_report $clock_port $report_dir/cts_clock.rpt
report_design_area
report_vt_share
report_corner_slack
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

save_stage 7_cts
