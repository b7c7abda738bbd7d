# azov_rs floorplan: outline from the partition and the tile pitch, macros, pins, taps

source flow/common/setup.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC_FILE)

# outline
set db [ord::get_db]
set partition [$db findMaster $partition_master]
set partition_width [micron [$partition getWidth]]
set partition_height [micron [$partition getHeight]]
set tap [$db findMaster $tap_cell]
set site [$tap getSite]
set row_height [micron [$site getHeight]]
set site_width [micron [$site getWidth]]

set die_width [expr {$partition_width + 2 * $side_channel}]
set die_width [expr {floor($die_width / $site_width + 1e-9) * $site_width}]
set die_height [expr {2 * $row_height * round($aspect * $die_width / (2 * $row_height))}]
set band $band_height
set stack_height [expr {4 * $partition_height + 2 * $inner_channel + $band}]
set strip [expr {($die_height - $stack_height) / 2.0}]
if {$inner_channel > $max_channel || $side_channel > $max_channel} {
  error "floorplan: a channel is wider than $max_channel um"
}
if {$strip < $min_strip - 0.001} {
  error [format "floorplan: %.3f um strips for the edge ports, at least %.1f needed" $strip $min_strip]
}
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, band %.3f um, strips %.3f um" \
  $die_width $die_height $partition_width $partition_height $band $strip]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site [$site getName]
make_layout_tracks
set_layers

set die_x0 0.0
set die_y0 0.0
set die_x1 $die_width
set die_y1 $die_height
source flow/azov_rs/macros.tcl
source flow/azov_rs/pins.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

report_design_area
save_stage 1_floorplan
