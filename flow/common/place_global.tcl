# Global placement, port buffers and electrical repair

source flow/common/setup.tcl
load_stage 3_scan_swap
set_layers
if {[info exists noise_cures]} {
  noise_settings $noise_cures
}

# Strip corners
# The supply mesh is weakest in the corners of the edge strips, farthest
# from the bumps, and the fill bus's first stage gathers there beside its
# ports. A density cap holds global placement back there. The caps go once
# it is done, since detailed placement takes a capped area for a blocked one
# wherever taps stand in it.
set corner_caps {}
if {[info exists strip_corner_width]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set stack_y0 [$die yMax]
  set stack_y1 [$die yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "BLOCK" && [string match $partition_pattern [$inst getName]]} {
      set stack_y0 [expr {min($stack_y0, [[$inst getBBox] yMin])}]
      set stack_y1 [expr {max($stack_y1, [[$inst getBBox] yMax])}]
    }
  }
  set x_ends [list [$die xMin] [expr {[$die xMin] + [dbu $strip_corner_width]}] \
    [expr {[$die xMax] - [dbu $strip_corner_width]}] [$die xMax]]
  set y_ends [list [$die yMin] $stack_y0 $stack_y1 [$die yMax]]
  foreach {x0 x1} $x_ends {
    foreach {y0 y1} $y_ends {
      lappend corner_caps [create_blockage -region [list [micron $x0] [micron $y0] [micron $x1] [micron $y1]] \
        -max_density $strip_corner_density]
    }
  }
}

global_placement -timing_driven -routability_driven -density $place_density
foreach cap $corner_caps {
  odb::dbBlockage_destroy $cap
}

# Every port gets a buffer of its own, so the partition's pins see one known load.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer_cell
repair_design

report_design_area
report_vt_share
report_worst_slack -max
report_tns
save_stage 4_place_global
