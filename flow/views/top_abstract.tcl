# azov_rs abstract, pin order and netlist, from the routed database

set level azov_rs
set platform_dir $::env(PLATFORM_DIR)
set build_dir [file dirname $::env(DATABASE)]
set view_dir $::env(VIEW_DIR)
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)
read_db $::env(DATABASE)

# The top takes every layer up to M9 over the whole die, so the abstract
# closes them all and the chip routes nothing across the stop.
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

# Pin order
# Each pin's edge, layer and place along the edge, edge by edge and west to
# east or south to north, as the partition's view writes it.
set block [ord::get_db_block]
set die [$block getDieArea]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        lappend pins [list W $y [$bterm getName] $layer]
      } elseif {[$box xMax] == [$die xMax]} {
        lappend pins [list E $y [$bterm getName] $layer]
      } elseif {[$box yMin] == [$die yMin]} {
        lappend pins [list S $x [$bterm getName] $layer]
      } elseif {[$box yMax] == [$die yMax]} {
        lappend pins [list N $x [$bterm getName] $layer]
      } else {
        error "top_abstract: pin [$bterm getName] is not on the die's edge"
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

write_verilog -remove_cells [concat $fill_cells $tap_cell] $view_dir/$level.v
