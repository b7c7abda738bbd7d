# The routed top's worst slack on paths that leave the partitions, timed by a given set of partition views

set platform_dir $::env(PLATFORM_DIR)
set views $::env(LAUNCH_VIEWS)
set corner $::env(LAUNCH_CORNER)
set_thread_count $::env(THREADS)

set tag [dict get {slow SS fast FF typical TT} $corner]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $views/rs_ring.lef
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $views/rs_ring_$corner.lib
read_verilog $::env(LAUNCH_NETLIST)
link_design azov_rs
read_spef $::env(LAUNCH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAUNCH_SDC)

# Partition outputs by what they carry
set groups {
  offers {lc_*_offer* lc_*_free*}
  ejection {ej_*}
  status {st_*}
  ring {rw_out_* re_out_*}
}
puts [format "%-10s %8s %8s" group setup hold]
foreach {group patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet u_ring*/$pattern]
  }
  if {![llength $pins]} {
    error "partition_launch_slack: no partition pin for $patterns"
  }
  set slacks {}
  foreach delay {max min} {
    set path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_end]} {
      error "partition_launch_slack: no $delay path through the $group pins"
    }
    lappend slacks [format %.1f [get_property [lindex $path_end 0] slack]]
  }
  puts [format "%-10s %8s %8s" $group {*}$slacks]
}
puts [format "%-10s %8.1f %8.1f" whole [sta::worst_slack -max] [sta::worst_slack -min]]
