# rs_ring views for the top from the routed database: parasitics and timing view of one corner,
# and with the slow one the abstract, the pin order and the netlist

source flow/common/corners.tcl
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/${level}_$corner.spef
read_spef $view_dir/${level}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Model rule
# Every arc carries the level's derates and none carries clock uncertainty,
# which belongs to whoever times the block. The router leaves the derates out
# of the clock-to-output arcs, so the model is written as it comes to
# NOMINAL_DIR and scaled from there.
source flow/views/model_derates.tcl
set_clock_uncertainty 0 [all_clocks]
set nominal $::env(NOMINAL_DIR)/${level}_$corner.lib
file mkdir [file dirname $nominal]
write_timing_model -library_name ${level}_${corner}_nominal -cell_name $level $nominal
derate_model_delays $nominal $view_dir/${level}_$corner.lib ${level}_$corner {*}$::env(VIEW_DERATES)

if {$corner eq "slow"} {
# Every layer that the partition uses is closed over its whole area, so the
# top routes across it on M7 alone.
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

# Pin order: each pin's edge, layer and place along the edge, edge by edge
# and west to east or south to north.
set block [ord::get_db_block]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$box xMin] == [$die xMin]} {
        lappend pins [list W $y [$bterm getName] [[$box getTechLayer] getName]]
      } elseif {[$box xMax] == [$die xMax]} {
        lappend pins [list E $y [$bterm getName] [[$box getTechLayer] getName]]
      } elseif {[$box yMin] == [$die yMin]} {
        lappend pins [list S $x [$bterm getName] [[$box getTechLayer] getName]]
      } elseif {[$box yMax] == [$die yMax]} {
        lappend pins [list N $x [$bterm getName] [[$box getTechLayer] getName]]
      } else {
        error "abstract: pin [$bterm getName] is not on the die's edge"
      }
    }
  }
}
set order [open $view_dir/$level.pins w]
puts $order "# edge position_um layer pin"
foreach pin [lsort -index 0 [lsort -real -index 1 $pins]] {
  lassign $pin edge position name layer
  puts $order [format "%s %.3f %s %s" $edge $position $layer $name]
}
close $order

write_verilog -remove_cells [concat $filler_cells $tap_cell] $view_dir/$level.v
}
