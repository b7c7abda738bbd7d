# azov_rs parasitics and timing model of one corner, from the routed database

source flow/views/session.tcl
set corner [lindex $corners 0]

extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/${level}_$corner.spef
read_spef $view_dir/${level}_$corner.spef

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure only once they know the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
