# Synthesis of one level: gatesyn tools/synth.tcl -top T -out DIR -sdc F -libs {..} -rtl {..} [-blackbox M] [-threads N] [-parameters {..}]

array set option {-blackbox {} -box_libs {} -threads 4 -parameters {} -dont_use {} -effort medium}
array set option $argv
set top $option(-top)
set out $option(-out)
file mkdir $out

# Libraries
# The standard cells come first, because the first file sets the time unit
# (ps). The macros' Liberty, in ns, follows.
foreach lib [concat $option(-libs) $option(-box_libs)] {
    read_liberty $lib
}
set_dont_use $option(-dont_use)
foreach lef $option(-lefs) {
    read_lef $lef
}
flow_source $option(-wire_rc)
set_thread_count $option(-threads)

# Layout estimate
# Signals read by eight or more register pins get their buffer trees here, so
# the reported paths carry their fan-out; placement builds them anew. SLVT
# cells count 10% larger than their twins, which holds their share well
# under the 28% that leakage allows.
set_layout_estimate -figures {pin_trees 8 leak_price 0.1}

# Sources
set rtl_options [list -top $top -ignore_assertions]
foreach box $option(-blackbox) {
    lappend rtl_options -blackbox $box
}
foreach {name value} $option(-parameters) {
    lappend rtl_options -parameter $name=$value
}
read_rtl {*}$rtl_options $option(-rtl)

# Hierarchy
# Logic is optimised across module borders and then grouped back into its
# modules, so the flat netlist names every cell after its unit.
set_keep_hierarchy -all

# Registers
# Every register keeps its name, place and polarity, so the equivalence check
# and the sign-off rtl check pair them one to one with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
# Port budgets count from the registers' mean clock arrival, as sign-off takes
# them after the tree. A latency of 0 stops the estimate from adding the
# tree's depth to inputs and taking it from outputs.
read_sdc -read_dir /opt/signoff $option(-sdc)
set_clock_latency 0 [all_clocks]

# Clock gates
# The SRAM wrappers place their own gates, some held open by a tied enable.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

file delete -force $out/stages
synthesize -effort $option(-effort) -stages $out/stages

# Results
write_netlist -flat -paths $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 40 -format end > $out/endpoints.rpt
report_checks -path_count 10 > $out/paths.rpt
report_self_check > $out/self_check.rpt
