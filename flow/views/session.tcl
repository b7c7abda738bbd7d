# A routed level with the libraries of the corners in VIEW_CORNERS

set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set corners $::env(VIEW_CORNERS)
set_thread_count $::env(THREADS)

# libraries
# The register file views are in ns and pF, so each follows the cells of its
# corner, whose first library sets the units. The top times its partitions
# by the views of the same revision.
set register_file [dict get {rs_ring fakeregfile_64x64 azov_rs fakeregfile_128x64} $level]
set corner_tags {slow SS fast FF typical TT}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/$register_file.lib
  if {$level eq "azov_rs"} {
    read_liberty -corner $corner $::env(RING_VIEWS)/rs_ring_$corner.lib
  }
}

read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set extraction_rules $platform_dir/rcx_patterns.rules
set view_dir $::env(VIEW_DIR)
