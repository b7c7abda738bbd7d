# azov_rs setup and hold repair behind the clock tree, at the slow and fast corners

source flow/azov_rs/corners.tcl
load_stage 7_cts
set_layers
source flow/azov_rs/clock_balance.tcl
set report_dir $build_dir/reports

# Port buffers
# Placement repair takes the buffer off a port now and then, where logic
# stands next to it. Each port that switches gets one back, and every port
# buffer is kept from later repair, so each pin keeps seeing one known load.
set block [ord::get_db_block]
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0
      || [$bterm getName] eq $scan_enable_port} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^BUF} [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer_$name -net_name port_net_$name
    incr restored
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
puts "repair: $restored port buffers put back"
detailed_placement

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
