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

# Model rule, as for the partition. RING_VIEWS holds the partition's nominal
# models, whose library names the constraints do not exempt from the
# derates, so the stop's arcs come out nominal before they are scaled.
source flow/views/model_derates.tcl
set_clock_uncertainty 0 [all_clocks]
set nominal $::env(NOMINAL_DIR)/${level}_$corner.lib
file mkdir [file dirname $nominal]
write_timing_model -library_name ${level}_${corner}_nominal -cell_name $level $nominal
derate_model_delays $nominal $view_dir/${level}_$corner.lib ${level}_$corner {*}$::env(VIEW_DERATES)
