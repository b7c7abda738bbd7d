# azov_rs layout settings

# views
set partition_master rs_ring
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef [file dirname $build_dir]/rs_ring/views/rs_ring.lef]
# The layout times the partitions by their nominal models under the top's
# own derates. That gives the delays of the delivered models to within
# 0.2 ps, but the rounding of the scaled tables alone was enough to send
# repair down another path and move the ECO over its instance limit.
set macro_libs [dict create]
foreach c {slow fast typical} {
  dict set macro_libs $c [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib [file dirname $build_dir]/rs_ring/views_nominal/rs_ring_$c.lib]
}

# floorplan
# Height over width is 3:2, from the tile pitch. The band keeps the height it
# had between partitions 51.84 um tall under 12 um strips, and the partitions
# and band stack about the die's centre, so the lane-change wires from
# u_ring0 to u_ring3 only get shorter as the partition loses height. The
# north and south strips take what is left, and hold only edge ports and
# their buffers.
set aspect 1.5
set side_channel 12.0
# Cell density cap of global placement in the four corners of the north and
# south strips, where the top of run int1 dropped 2.55% on VSS.
set strip_corner_width 40.0
set strip_corner_density 35
set band_height 112.62
set min_strip 12.0
set inner_channel 6.48
set core_margin 0.54
set port_buffer_cell BUFx2_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# M6 tracks take the offset of the M4 tracks. With the kit's offsets no
# partition mirrored about x could have both its M4 and M6 ring pins on the
# top's tracks, since mirroring flips the 4 nm between the two grids.
set track_y_offsets {M6 0.012}
set max_channel 12.0

# partitions, north to south, with the south pair mirrored so that every
# band side faces the band
set partition_pattern {u_ring*}
set partition_orientations {R0 R0 MX MX}
set partition_halo 0.54

# pins
set edge_layers {M5 M7}
set side_layers {M4 M6}
set corner_keepout 1.5
set clock_ports {fab_clk fill_clk reg_clk fab_rst_n fill_rst_n reg_rst_n}
# The scan bits of the two south partitions (28 to 55) leave on the south
# edge, which is 64 um from the pins of u_ring3 where the north edge is 293 um.
set north_ports {reg_* strap_* scan_en scan_*[\[][0-9]] scan_*[\[]1[0-9]] scan_*[\[]2[0-7]] scan_*[\[]5[6-9]] scan_*[\[]6[0-9]] scan_*[\[]7[01]]}
set south_ports {tile_* scan_*[\[]2[89]] scan_*[\[][34][0-9]] scan_*[\[]5[0-5]]}
set fill_north_ports {fill_n_*}
set fill_south_ports {fill_s_*}

# The supply drops through M7 at these offsets from the centre line, over
# the partitions and the band alike, so no M7 signal pin may sit in them.
# Sign-off feeds a partition's current in at the middle of its nearest M6
# strap, so one column stands on the centre line, and the columns are 25 um
# apart so that no M6 strap carries its current further than 12.5 um.
# Columns at 100 um as well left the trial route of the placement congested
# at the west end of u_ring2.
set supply_columns {-75.0 -50.0 -25.0 0.0 25.0 50.0 75.0}
set supply_column_width 3.0

# macros
set west_orientation R0
set east_orientation MY
set macro_halo 1.0
set hold_zone_width 5.0
set hold_zone_density 50
set min_row_width 10.0

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# placement
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.25
set place_density 0.50
# Repair's noise cures buffered every net into or over the partitions for
# sharper edges, which no limit asks for: 6,782 buffers at global route and
# most of the 27,000 of placement (run rp1).
set noise_cures 0
# Signal wires are estimated from the layers that the top's long nets take
# (scripts/long_net_layers.tcl on rel4's global route: 77% of their vertical
# length on M7, 10% on M5 and 14% on M3, and M2, M4 and M6 about alike
# horizontally) in place of the kit's 32 ohm/um for every layer (run rp1).
set signal_wire_rc {-h_resistance 0.0258 -h_capacitance 0.183 -v_resistance 0.0164 -v_capacitance 0.150}
# Setup repair aims 20 ps past zero, which the detours of the global route take back.
set setup_margin 20.0

# global route report
set crossing_layer M7
set crossing_regions {u_ring1 u_ring2}
set max_crossing_use 78.0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set last_resort_cells {*_ASAP7_75t_SL}

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_first_bit 56
set scan_chains 16
set scan_max_length 250
set scan_cluster_gap 20.0
set scan_cluster_min 50
set scan_enable_fanout 24
set scan_enable_buffer BUFx8_ASAP7_75t_R
# Its upper branches are repaired for slew with this share of the limit in
# hand, which the routes take back.
set scan_enable_slew_margin 20
set sync_first_stage_pattern {*stage1*}

# clock tree
# Clock wires are estimated on M5, which the tree mostly takes, in place of
# the kit's figure that is about 2.7 times its resistance.
set timing_corners {slow fast typical}
set clock_wire_layer M5
set sram_clock_pins {wclk rclk}
set sram_clock_gate_cell ICGx5_ASAP7_75t_R
set sram_gate_offset 1.5
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_buffer_cells {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set partition_clock_driver BUFx16f_ASAP7_75t_L
set partition_driver_offset 2.0
set partition_trim_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set balance_cell BUFx4f_ASAP7_75t_L
set balance_tolerance 10.0
set max_balance_stages 48
set fabric_window 100.0
set partition_window 40.0
set cts_setup_margin 10.0
set hold_margin 5.0

# routing
set route_setup_margin 5.0
# The routed ECO makes cells SLVT on paths within this margin. At 10 ps the
# fill-bus scan outputs, which flat timing reads about 38 ps more harshly than
# the top alone, missed by 0.3 ps once the register files' clock moved.
set eco_setup_margin 15.0
set eco_hold_margin 0.0
# The functional ECO repairs setup to this margin, since the sign-off command
# read the routed base 6.6 ps more harshly than the layout tool (17.7 ps
# against 11.0 ps, run rel1).
set eco_patch_setup_margin 10.0
set eco_scan_enable_buffer BUFx4f_ASAP7_75t_R
set eco_route_seconds 1200

# finishing
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set gds_allow_empty {fakeregfile_.*}

# supply bumps
# Each rail has a bump every 50 um both ways. A bump pad is about 16 um
# across, so each bump feeds the M9 straps of its rail under the pad at
# points from 8 um below its centre to 8 um above.
set bump_pitch 50.0
set bump_pad 16.0
set bump_feed_steps {-8.0 -4.0 0.0 4.0 8.0}
