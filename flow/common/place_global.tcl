# Global placement, port buffers and electrical repair

source flow/common/setup.tcl
load_stage 3_scan_swap
set_layers
if {[info exists noise_cures]} {
  noise_settings $noise_cures
}

global_placement -timing_driven -routability_driven -density $place_density

# Every port gets a buffer of its own, so the partition's pins see one known load.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer_cell
repair_design

report_design_area
report_vt_share
report_worst_slack -max
report_tns
save_stage 4_place_global
