# laypnr commands and options beyond OpenROAD's, behind the procs that the back-end stages call

# The tree builder's bound on all skew, its own and a reserve for routing.
proc clock_tree_limits {max_skew} {
  return [list -max_skew $max_skew]
}

# Settings that repair keeps in the design: every port keeps its buffer,
# setup repair goes on past the ends it cannot close rather than stopping at
# the worst, and 1% of the period is worth this many percent of area.
proc repair_settings {area_per_period} {
  set_opt_config -keep_port_buffers 1 -close_reachable 1 -area_per_period $area_per_period
}

# Parasitics of the routed wires, handed to the timer at once.
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Opens, dead ends and rings of the wiring, by metal alone; returns their count.
proc wiring_faults {} {
  return [check_wiring]
}

# Rounds of setup and hold repair on extracted wires, each routing the nets it
# touched and extracting again, and taken back if it loses. Hold ends that
# miss are aimed hold_beyond past the margin.
proc routed_repair {setup_margin hold_margin rounds drc_report {hold_beyond 0}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds $rounds \
    -hold_args [list -hold_beyond $hold_beyond] -route_args [list -output_drc $drc_report]
}

# The routed design's violations, written to a report without routing.
proc routing_check {report} {
  detailed_route -check_only -output_drc $report
}

# Detailed routing that stops after the given number of seconds.
proc route_in_time {seconds args} {
  detailed_route {*}$args -droute_time_limit $seconds
}

# Timing repair by resizing and buffering alone, with placed cells kept where they are.
proc repair_timing_in_place {args} {
  repair_timing {*}$args -skip_cell_moves
}

# Repair's cures of nets that switching neighbours may disturb (wires into
# and over hardened blocks, resets), kept in the design from the step that
# sets them. No limit of the stop asks for them.
proc noise_settings {cures} {
  set_signoff_parts -noise_cures $cures
}
