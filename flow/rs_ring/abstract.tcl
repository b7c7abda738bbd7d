# rs_ring views for the top: the abstract LEF and the timing view of one corner

source flow/common/setup.tcl
read_db $build_dir/placed.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set view_dir $::env(VIEW_DIR)
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# Every layer that the partition uses is closed over its whole area, so the
# top routes across it on M7 alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
