# Constraints of one mode as read on the routed level, written out whole

source flow/views/session.tcl
foreach corner $corners {
  read_spef -corner $corner $view_dir/${level}_$corner.spef
}

# The port delays name the register nearest the mean clock arrival at every
# corner, so all three are loaded and the file serves each of them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $view_dir/${level}_$::env(MODE).sdc
