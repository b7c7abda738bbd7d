# rs_ring layout settings

# views
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef]
set macro_libs [dict create]
foreach c {slow fast typical} {
  dict set macro_libs $c [list $platform_dir/lib/NLDM/fakeregfile_64x64.lib]
}

# floorplan
# The width leaves the top enough M7 tracks over the inner partitions for the
# band signals that cross them. It is a multiple of the 0.432 um step of sites
# and M5 tracks together.
set die_width 213.84
set core_margin 0.54
set target_utilization 47.0
set utilization_tolerance 3.0
set repair_allowance 0.05
set port_buffer_cell BUFx2_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# M6 tracks take the offset of the M4 tracks. With the kit's offsets no
# partition mirrored about x could have both its M4 and M6 ring pins on the
# top's tracks, since mirroring flips the 4 nm between the two grids.
set track_y_offsets {M6 0.012}

# pins
set band_layer M5
set ring_layers {M4 M6}
set ring_pin_strides {M4 2 M6 2}
set corner_keepout 1.5
set clock_port fab_clk

# The top drops its supply to our M6 straps through M7 in these columns,
# measured from the partition's centre line, so no band pin may sit in them.
set supply_columns {-75.0 -25.0 25.0 75.0}
set supply_column_width 3.0

# macros
# The register files stand upright in one row along the far edge. Turned
# (register_file_turn 1, R90 and MXR90, M4 stride 1) the partition is 41.58 um
# tall, but it can't be routed: the files' M4 pins then lie 96 nm apart along
# a horizontal edge, and the 84 nm M4 landing that every pin needs leaves
# 12 nm between neighbours (runs/fp2_layout.rst).
set register_file_turn 0
set logic_only_ring_layers {M4}
set west_orientation R0
set east_orientation MY
set macro_halo 1.0
set hold_zone_width 5.0
set hold_zone_density 50
set min_row_width 14.0

# power grid
# M5 straps of one net stand 2.7 um apart. At 5.4 um a register file met one
# strap of each net, and sign-off read a drop of 0.79% on VDD at the register
# files and 0.99% on VSS in the row ends, against 0.5%.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 2.7
set m6_strap_width 0.288
set m6_strap_pitch 5.4

# placement
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set routing_adjustment 0.25
set place_density 0.60
# Setup repair aims 20 ps past zero, which the detours of the global route take back.
set setup_margin 20.0

# global route report
set crossing_layer M6
set crossing_regions {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# SLVT is the leakage budget's scarce flavour. Placement and the first setup
# repair go without it, and only the paths still late after that may take it.
set last_resort_cells {*_ASAP7_75t_SL}
set slvt_share_limit 25.0

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_first_bit 0
set scan_chains 14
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
# Clock wires are estimated on M5, where the tree's trunks run, rather than
# at the kit's average clock wire, which is two and a half times as resistive.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 64
set pulled_outputs {lc_*_offer* lc_*_free*}

# Every port path pays the clock derates on the whole insertion delay. A
# 15 ps skew limit bought its balance with 18 ps more insertion, which cost
# the port paths more than the skew it saved.
set clock_max_skew 30.0

# repair after the tree
# Hold inside the partition reads 4 to 6 ps worse in the top's flat timing.
# Port paths are held to their budgets, which the top's own paths replace there.
set repair_corners {slow fast}
set area_per_period 20
set hold_margin 6.0
set port_hold_margin 0.0
set route_setup_margin 10.0
set route_gate_slack 50.0
set eco_setup_margin 5.0
set eco_rounds 3

# Sign-off's extraction read a port path's hold 0.8 ps worse than the
# router's, so the routed ECO keeps a little on the port paths. A slower twin
# that closes such a path must leave this much setup on every path through it.
set eco_port_hold_margin 2.0
set eco_setup_guard 2.0

# finish
# Each flavour's rows take its own fillers.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
