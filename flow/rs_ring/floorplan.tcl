# rs_ring floorplan: outline from the netlist's area, pins, register files, taps

source flow/common/setup.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC_FILE)

# area the placed design will need
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set register_file_master $master
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge drive flavor]} {
    set twin [$db findMaster SDF${edge}x${drive}_$flavor]
    set scan_growth [expr {$scan_growth + [micron [$twin getWidth]] * [micron [$twin getHeight]] - $area}]
  }
}

set buffer [$db findMaster $port_buffer_cell]
set buffer_area [expr {[micron [$buffer getWidth]] * [micron [$buffer getHeight]]}]
set port_count [expr {[llength [$block getBTerms]] - 1}]
set port_area [expr {$port_count * $buffer_area}]

set tap [$db findMaster $tap_cell]
set site [$tap getSite]
set row_height [micron [$site getHeight]]
set core_width [expr {$die_width - 2 * $core_margin}]
set tap_area_per_row [expr {(2 + $core_width / $tap_distance) * [micron [$tap getWidth]] * $row_height}]

set logic_area [expr {($cell_area + $scan_growth) * (1.0 + $repair_allowance) + $port_area}]
set utilization [expr {$target_utilization / 100.0}]
set core_height [expr {($logic_area + $macro_area) / ($core_width * $utilization - $tap_area_per_row / $row_height)}]

# Each edge carries half the ring ports, on the ring layers' tracks at their
# strides and clear of the M6 straps. Where that needs more height than the
# area does, the edge sets the height and utilization falls below target.
set tech [$db getTech]
set ring_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(rw|re)_} [$bterm getName]]} {
    incr ring_ports
  }
}
set slots_per_micron 0.0
set lost_slots 0.0
set turned_height [micron [$register_file_master getWidth]]
foreach layer $ring_layers {
  set share [expr {$layer eq "M6" ? 1.0 - 4.0 * $m6_strap_width / $m6_strap_pitch : 1.0}]
  set pitch [micron [[$tech findLayer $layer] getPitch]]
  set density [expr {$share / ($pitch * [dict get $ring_pin_strides $layer])}]
  set slots_per_micron [expr {$slots_per_micron + $density}]

  # Turned register files block the lower layers along the far edge, so those
  # pins stop below the files' halo. One more pitch covers the row's drop onto a track.
  if {$register_file_turn && $layer in $logic_only_ring_layers} {
    set lost [expr {$turned_height + $macro_halo + $core_margin + $pitch - $corner_keepout}]
    set lost_slots [expr {$lost_slots + $density * $lost}]
  }
}
set edge_height [expr {($ring_ports / 2.0 + $lost_slots) / $slots_per_micron + 2 * $corner_keepout - 2 * $core_margin}]
if {$edge_height > $core_height} {
  puts [format "floorplan: the ring pins need %.2f um of edge, the area %.2f um" $edge_height $core_height]
  set core_height $edge_height
}

# Rows come in pairs so that the outline mirrors onto itself.
set rows [expr {2 * int(ceil($core_height / $row_height / 2.0))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f, ports %d (%.1f), register files %.1f" \
  $cell_area $scan_growth $port_count $port_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, %d rows" $core_width $core_height $rows]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site [$site getName]
make_layout_tracks
set_layers

# Bottom edge of the turned register files: on the highest M4 track that
# leaves them inside the core, so a track meets the outer edge of their pins.
if {$register_file_turn} {
  set m4_ys [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set m4_pitch [micron [expr {[lindex $m4_ys 1] - [lindex $m4_ys 0]}]]
  set m4_offset [micron [lindex $m4_ys 0]]
  set top [expr {$die_height - $core_margin - $turned_height}]
  set register_row_y [expr {round(($m4_offset + floor(($top - $m4_offset) / $m4_pitch) * $m4_pitch) * 1000.0) / 1000.0}]
}

source flow/rs_ring/pins.tcl
source flow/rs_ring/macros.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

report_design_area
save_stage 1_floorplan
