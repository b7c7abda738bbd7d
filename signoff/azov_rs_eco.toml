# ECO revision of the top: the frozen routed top with the injection heads' wait counters
include = "signoff/azov_rs.limits.toml"
design = "designs/azov_rs_eco.json"

[files]
synth = "build/eco/azov_rs/synth.v"
def = "build/eco/azov_rs/final.def"
gds = "build/eco/azov_rs/final.gds"

# The routed base is the start. The patch only adds and removes logic cells
# and the wires of the nets they touch. Added cells and fill are no change to
# the placement, so the names below are the new clock sinks and the cells
# removed or moved, as the stage counted them (build/eco/azov_rs/changed_cells.txt).
[frozen]
start = "build/azov_rs/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO: the new registers join the fabric clock tree, the patch removes the cells it left driving nothing, and setup repair widens a few cells"
except = [
    # the new registers, new sinks of the clock tree
    "u_data_steer.latched_lane[0]$_DFF_P_",
    "u_data_steer.latched_lane[1]$_DFF_P_", "u_data_steer.wait_count[0]$_SDFFE_PP0P_", "u_data_steer.wait_count[1]$_SDFFE_PP0P_", "u_data_steer.wait_count[2]$_SDFFE_PP0P_",
    "u_data_steer.wait_count[3]$_SDFFE_PP0P_", "u_data_steer.wait_count[4]$_SDFFE_PP0P_", "u_request_steer.latched_lane[0]$_DFF_P_", "u_request_steer.latched_lane[1]$_DFF_P_",
    "u_request_steer.wait_count[0]$_SDFFE_PP0P_", "u_request_steer.wait_count[1]$_SDFFE_PP0P_", "u_request_steer.wait_count[2]$_SDFFE_PP0P_", "u_request_steer.wait_count[3]$_SDFFE_PP0P_",
    "u_request_steer.wait_count[4]$_SDFFE_PP0P_",
    # old drivers of the patched nets and the cells they left driving nothing
    "load_slew52452", "rebuffer29295", "rebuffer29296", "rebuffer31305",
    "rebuffer57361", "remap57288", "u_data_arbiter._181_", "u_data_arbiter._183_",
    "u_data_steer._113_", "u_data_steer._119_", "u_data_steer._120_", "u_request_arbiter._161_",
    "u_request_arbiter._180_", "u_request_arbiter._182_", "u_request_arbiter._190_", "u_request_steer._119_",
    "u_request_steer._120_", "u_request_steer._122_",
    # cells that setup repair made wider, moved aside by the legalizer
    "load_slew55783", "rebuffer57007", "remap57290", "u_request_queue.head_complement[78]$_DFF_P_",
    "u_request_steer._114_",
]

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/azov_rs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azov_rs_shift.sdc"]

# Supply bumps. Each rail has its own bumps 50 um apart both ways, in
# columns on the die's centre line and every 50 um from it, the two rails
# 25 um apart along a column. A bump pad is 16 um across and covers the
# rail's M9 straps within 8 um of its centre, so each of those is fed at
# five points along the pad. The points are printed by flow/azov_rs/bumps.tcl
# from the final layout.
[power]
sources.VDD = [
    ["M9", 18.908, 20.470], ["M9", 18.908, 24.470], ["M9", 18.908, 28.470], ["M9", 18.908, 32.470], ["M9", 18.908, 36.470],
    ["M9", 18.908, 70.470], ["M9", 18.908, 74.470], ["M9", 18.908, 78.470], ["M9", 18.908, 82.470], ["M9", 18.908, 86.470],
    ["M9", 18.908, 120.470], ["M9", 18.908, 124.470], ["M9", 18.908, 128.470], ["M9", 18.908, 132.470], ["M9", 18.908, 136.470],
    ["M9", 18.908, 170.470], ["M9", 18.908, 174.470], ["M9", 18.908, 178.470], ["M9", 18.908, 182.470], ["M9", 18.908, 186.470],
    ["M9", 18.908, 220.470], ["M9", 18.908, 224.470], ["M9", 18.908, 228.470], ["M9", 18.908, 232.470], ["M9", 18.908, 236.470],
    ["M9", 18.908, 270.470], ["M9", 18.908, 274.470], ["M9", 18.908, 278.470], ["M9", 18.908, 282.470], ["M9", 18.908, 286.470],
    ["M9", 18.908, 320.470], ["M9", 18.908, 324.470], ["M9", 18.908, 328.470], ["M9", 18.908, 332.470], ["M9", 18.908, 336.470],
    ["M9", 68.908, 20.470], ["M9", 68.908, 24.470], ["M9", 68.908, 28.470], ["M9", 68.908, 32.470], ["M9", 68.908, 36.470],
    ["M9", 68.908, 70.470], ["M9", 68.908, 74.470], ["M9", 68.908, 78.470], ["M9", 68.908, 82.470], ["M9", 68.908, 86.470],
    ["M9", 68.908, 120.470], ["M9", 68.908, 124.470], ["M9", 68.908, 128.470], ["M9", 68.908, 132.470], ["M9", 68.908, 136.470],
    ["M9", 68.908, 170.470], ["M9", 68.908, 174.470], ["M9", 68.908, 178.470], ["M9", 68.908, 182.470], ["M9", 68.908, 186.470],
    ["M9", 68.908, 220.470], ["M9", 68.908, 224.470], ["M9", 68.908, 228.470], ["M9", 68.908, 232.470], ["M9", 68.908, 236.470],
    ["M9", 68.908, 270.470], ["M9", 68.908, 274.470], ["M9", 68.908, 278.470], ["M9", 68.908, 282.470], ["M9", 68.908, 286.470],
    ["M9", 68.908, 320.470], ["M9", 68.908, 324.470], ["M9", 68.908, 328.470], ["M9", 68.908, 332.470], ["M9", 68.908, 336.470],
    ["M9", 118.908, 20.470], ["M9", 118.908, 24.470], ["M9", 118.908, 28.470], ["M9", 118.908, 32.470], ["M9", 118.908, 36.470],
    ["M9", 118.908, 70.470], ["M9", 118.908, 74.470], ["M9", 118.908, 78.470], ["M9", 118.908, 82.470], ["M9", 118.908, 86.470],
    ["M9", 118.908, 120.470], ["M9", 118.908, 124.470], ["M9", 118.908, 128.470], ["M9", 118.908, 132.470], ["M9", 118.908, 136.470],
    ["M9", 118.908, 170.470], ["M9", 118.908, 174.470], ["M9", 118.908, 178.470], ["M9", 118.908, 182.470], ["M9", 118.908, 186.470],
    ["M9", 118.908, 220.470], ["M9", 118.908, 224.470], ["M9", 118.908, 228.470], ["M9", 118.908, 232.470], ["M9", 118.908, 236.470],
    ["M9", 118.908, 270.470], ["M9", 118.908, 274.470], ["M9", 118.908, 278.470], ["M9", 118.908, 282.470], ["M9", 118.908, 286.470],
    ["M9", 118.908, 320.470], ["M9", 118.908, 324.470], ["M9", 118.908, 328.470], ["M9", 118.908, 332.470], ["M9", 118.908, 336.470],
    ["M9", 168.908, 20.470], ["M9", 168.908, 24.470], ["M9", 168.908, 28.470], ["M9", 168.908, 32.470], ["M9", 168.908, 36.470],
    ["M9", 168.908, 70.470], ["M9", 168.908, 74.470], ["M9", 168.908, 78.470], ["M9", 168.908, 82.470], ["M9", 168.908, 86.470],
    ["M9", 168.908, 120.470], ["M9", 168.908, 124.470], ["M9", 168.908, 128.470], ["M9", 168.908, 132.470], ["M9", 168.908, 136.470],
    ["M9", 168.908, 170.470], ["M9", 168.908, 174.470], ["M9", 168.908, 178.470], ["M9", 168.908, 182.470], ["M9", 168.908, 186.470],
    ["M9", 168.908, 220.470], ["M9", 168.908, 224.470], ["M9", 168.908, 228.470], ["M9", 168.908, 232.470], ["M9", 168.908, 236.470],
    ["M9", 168.908, 270.470], ["M9", 168.908, 274.470], ["M9", 168.908, 278.470], ["M9", 168.908, 282.470], ["M9", 168.908, 286.470],
    ["M9", 168.908, 320.470], ["M9", 168.908, 324.470], ["M9", 168.908, 328.470], ["M9", 168.908, 332.470], ["M9", 168.908, 336.470],
    ["M9", 218.908, 20.470], ["M9", 218.908, 24.470], ["M9", 218.908, 28.470], ["M9", 218.908, 32.470], ["M9", 218.908, 36.470],
    ["M9", 218.908, 70.470], ["M9", 218.908, 74.470], ["M9", 218.908, 78.470], ["M9", 218.908, 82.470], ["M9", 218.908, 86.470],
    ["M9", 218.908, 120.470], ["M9", 218.908, 124.470], ["M9", 218.908, 128.470], ["M9", 218.908, 132.470], ["M9", 218.908, 136.470],
    ["M9", 218.908, 170.470], ["M9", 218.908, 174.470], ["M9", 218.908, 178.470], ["M9", 218.908, 182.470], ["M9", 218.908, 186.470],
    ["M9", 218.908, 220.470], ["M9", 218.908, 224.470], ["M9", 218.908, 228.470], ["M9", 218.908, 232.470], ["M9", 218.908, 236.470],
    ["M9", 218.908, 270.470], ["M9", 218.908, 274.470], ["M9", 218.908, 278.470], ["M9", 218.908, 282.470], ["M9", 218.908, 286.470],
    ["M9", 218.908, 320.470], ["M9", 218.908, 324.470], ["M9", 218.908, 328.470], ["M9", 218.908, 332.470], ["M9", 218.908, 336.470],
]
sources.VSS = [
    ["M9", 12.658, 45.470], ["M9", 12.658, 49.470], ["M9", 12.658, 53.470], ["M9", 12.658, 57.470], ["M9", 12.658, 61.470],
    ["M9", 25.158, 45.470], ["M9", 25.158, 49.470], ["M9", 25.158, 53.470], ["M9", 25.158, 57.470], ["M9", 25.158, 61.470],
    ["M9", 12.658, 95.470], ["M9", 12.658, 99.470], ["M9", 12.658, 103.470], ["M9", 12.658, 107.470], ["M9", 12.658, 111.470],
    ["M9", 25.158, 95.470], ["M9", 25.158, 99.470], ["M9", 25.158, 103.470], ["M9", 25.158, 107.470], ["M9", 25.158, 111.470],
    ["M9", 12.658, 145.470], ["M9", 12.658, 149.470], ["M9", 12.658, 153.470], ["M9", 12.658, 157.470], ["M9", 12.658, 161.470],
    ["M9", 25.158, 145.470], ["M9", 25.158, 149.470], ["M9", 25.158, 153.470], ["M9", 25.158, 157.470], ["M9", 25.158, 161.470],
    ["M9", 12.658, 195.470], ["M9", 12.658, 199.470], ["M9", 12.658, 203.470], ["M9", 12.658, 207.470], ["M9", 12.658, 211.470],
    ["M9", 25.158, 195.470], ["M9", 25.158, 199.470], ["M9", 25.158, 203.470], ["M9", 25.158, 207.470], ["M9", 25.158, 211.470],
    ["M9", 12.658, 245.470], ["M9", 12.658, 249.470], ["M9", 12.658, 253.470], ["M9", 12.658, 257.470], ["M9", 12.658, 261.470],
    ["M9", 25.158, 245.470], ["M9", 25.158, 249.470], ["M9", 25.158, 253.470], ["M9", 25.158, 257.470], ["M9", 25.158, 261.470],
    ["M9", 12.658, 295.470], ["M9", 12.658, 299.470], ["M9", 12.658, 303.470], ["M9", 12.658, 307.470], ["M9", 12.658, 311.470],
    ["M9", 25.158, 295.470], ["M9", 25.158, 299.470], ["M9", 25.158, 303.470], ["M9", 25.158, 307.470], ["M9", 25.158, 311.470],
    ["M9", 62.658, 45.470], ["M9", 62.658, 49.470], ["M9", 62.658, 53.470], ["M9", 62.658, 57.470], ["M9", 62.658, 61.470],
    ["M9", 75.158, 45.470], ["M9", 75.158, 49.470], ["M9", 75.158, 53.470], ["M9", 75.158, 57.470], ["M9", 75.158, 61.470],
    ["M9", 62.658, 95.470], ["M9", 62.658, 99.470], ["M9", 62.658, 103.470], ["M9", 62.658, 107.470], ["M9", 62.658, 111.470],
    ["M9", 75.158, 95.470], ["M9", 75.158, 99.470], ["M9", 75.158, 103.470], ["M9", 75.158, 107.470], ["M9", 75.158, 111.470],
    ["M9", 62.658, 145.470], ["M9", 62.658, 149.470], ["M9", 62.658, 153.470], ["M9", 62.658, 157.470], ["M9", 62.658, 161.470],
    ["M9", 75.158, 145.470], ["M9", 75.158, 149.470], ["M9", 75.158, 153.470], ["M9", 75.158, 157.470], ["M9", 75.158, 161.470],
    ["M9", 62.658, 195.470], ["M9", 62.658, 199.470], ["M9", 62.658, 203.470], ["M9", 62.658, 207.470], ["M9", 62.658, 211.470],
    ["M9", 75.158, 195.470], ["M9", 75.158, 199.470], ["M9", 75.158, 203.470], ["M9", 75.158, 207.470], ["M9", 75.158, 211.470],
    ["M9", 62.658, 245.470], ["M9", 62.658, 249.470], ["M9", 62.658, 253.470], ["M9", 62.658, 257.470], ["M9", 62.658, 261.470],
    ["M9", 75.158, 245.470], ["M9", 75.158, 249.470], ["M9", 75.158, 253.470], ["M9", 75.158, 257.470], ["M9", 75.158, 261.470],
    ["M9", 62.658, 295.470], ["M9", 62.658, 299.470], ["M9", 62.658, 303.470], ["M9", 62.658, 307.470], ["M9", 62.658, 311.470],
    ["M9", 75.158, 295.470], ["M9", 75.158, 299.470], ["M9", 75.158, 303.470], ["M9", 75.158, 307.470], ["M9", 75.158, 311.470],
    ["M9", 112.658, 45.470], ["M9", 112.658, 49.470], ["M9", 112.658, 53.470], ["M9", 112.658, 57.470], ["M9", 112.658, 61.470],
    ["M9", 125.158, 45.470], ["M9", 125.158, 49.470], ["M9", 125.158, 53.470], ["M9", 125.158, 57.470], ["M9", 125.158, 61.470],
    ["M9", 112.658, 95.470], ["M9", 112.658, 99.470], ["M9", 112.658, 103.470], ["M9", 112.658, 107.470], ["M9", 112.658, 111.470],
    ["M9", 125.158, 95.470], ["M9", 125.158, 99.470], ["M9", 125.158, 103.470], ["M9", 125.158, 107.470], ["M9", 125.158, 111.470],
    ["M9", 112.658, 145.470], ["M9", 112.658, 149.470], ["M9", 112.658, 153.470], ["M9", 112.658, 157.470], ["M9", 112.658, 161.470],
    ["M9", 125.158, 145.470], ["M9", 125.158, 149.470], ["M9", 125.158, 153.470], ["M9", 125.158, 157.470], ["M9", 125.158, 161.470],
    ["M9", 112.658, 195.470], ["M9", 112.658, 199.470], ["M9", 112.658, 203.470], ["M9", 112.658, 207.470], ["M9", 112.658, 211.470],
    ["M9", 125.158, 195.470], ["M9", 125.158, 199.470], ["M9", 125.158, 203.470], ["M9", 125.158, 207.470], ["M9", 125.158, 211.470],
    ["M9", 112.658, 245.470], ["M9", 112.658, 249.470], ["M9", 112.658, 253.470], ["M9", 112.658, 257.470], ["M9", 112.658, 261.470],
    ["M9", 125.158, 245.470], ["M9", 125.158, 249.470], ["M9", 125.158, 253.470], ["M9", 125.158, 257.470], ["M9", 125.158, 261.470],
    ["M9", 112.658, 295.470], ["M9", 112.658, 299.470], ["M9", 112.658, 303.470], ["M9", 112.658, 307.470], ["M9", 112.658, 311.470],
    ["M9", 125.158, 295.470], ["M9", 125.158, 299.470], ["M9", 125.158, 303.470], ["M9", 125.158, 307.470], ["M9", 125.158, 311.470],
    ["M9", 162.658, 45.470], ["M9", 162.658, 49.470], ["M9", 162.658, 53.470], ["M9", 162.658, 57.470], ["M9", 162.658, 61.470],
    ["M9", 175.158, 45.470], ["M9", 175.158, 49.470], ["M9", 175.158, 53.470], ["M9", 175.158, 57.470], ["M9", 175.158, 61.470],
    ["M9", 162.658, 95.470], ["M9", 162.658, 99.470], ["M9", 162.658, 103.470], ["M9", 162.658, 107.470], ["M9", 162.658, 111.470],
    ["M9", 175.158, 95.470], ["M9", 175.158, 99.470], ["M9", 175.158, 103.470], ["M9", 175.158, 107.470], ["M9", 175.158, 111.470],
    ["M9", 162.658, 145.470], ["M9", 162.658, 149.470], ["M9", 162.658, 153.470], ["M9", 162.658, 157.470], ["M9", 162.658, 161.470],
    ["M9", 175.158, 145.470], ["M9", 175.158, 149.470], ["M9", 175.158, 153.470], ["M9", 175.158, 157.470], ["M9", 175.158, 161.470],
    ["M9", 162.658, 195.470], ["M9", 162.658, 199.470], ["M9", 162.658, 203.470], ["M9", 162.658, 207.470], ["M9", 162.658, 211.470],
    ["M9", 175.158, 195.470], ["M9", 175.158, 199.470], ["M9", 175.158, 203.470], ["M9", 175.158, 207.470], ["M9", 175.158, 211.470],
    ["M9", 162.658, 245.470], ["M9", 162.658, 249.470], ["M9", 162.658, 253.470], ["M9", 162.658, 257.470], ["M9", 162.658, 261.470],
    ["M9", 175.158, 245.470], ["M9", 175.158, 249.470], ["M9", 175.158, 253.470], ["M9", 175.158, 257.470], ["M9", 175.158, 261.470],
    ["M9", 162.658, 295.470], ["M9", 162.658, 299.470], ["M9", 162.658, 303.470], ["M9", 162.658, 307.470], ["M9", 162.658, 311.470],
    ["M9", 175.158, 295.470], ["M9", 175.158, 299.470], ["M9", 175.158, 303.470], ["M9", 175.158, 307.470], ["M9", 175.158, 311.470],
    ["M9", 212.658, 45.470], ["M9", 212.658, 49.470], ["M9", 212.658, 53.470], ["M9", 212.658, 57.470], ["M9", 212.658, 61.470],
    ["M9", 225.158, 45.470], ["M9", 225.158, 49.470], ["M9", 225.158, 53.470], ["M9", 225.158, 57.470], ["M9", 225.158, 61.470],
    ["M9", 212.658, 95.470], ["M9", 212.658, 99.470], ["M9", 212.658, 103.470], ["M9", 212.658, 107.470], ["M9", 212.658, 111.470],
    ["M9", 225.158, 95.470], ["M9", 225.158, 99.470], ["M9", 225.158, 103.470], ["M9", 225.158, 107.470], ["M9", 225.158, 111.470],
    ["M9", 212.658, 145.470], ["M9", 212.658, 149.470], ["M9", 212.658, 153.470], ["M9", 212.658, 157.470], ["M9", 212.658, 161.470],
    ["M9", 225.158, 145.470], ["M9", 225.158, 149.470], ["M9", 225.158, 153.470], ["M9", 225.158, 157.470], ["M9", 225.158, 161.470],
    ["M9", 212.658, 195.470], ["M9", 212.658, 199.470], ["M9", 212.658, 203.470], ["M9", 212.658, 207.470], ["M9", 212.658, 211.470],
    ["M9", 225.158, 195.470], ["M9", 225.158, 199.470], ["M9", 225.158, 203.470], ["M9", 225.158, 207.470], ["M9", 225.158, 211.470],
    ["M9", 212.658, 245.470], ["M9", 212.658, 249.470], ["M9", 212.658, 253.470], ["M9", 212.658, 257.470], ["M9", 212.658, 261.470],
    ["M9", 225.158, 245.470], ["M9", 225.158, 249.470], ["M9", 225.158, 253.470], ["M9", 225.158, 257.470], ["M9", 225.158, 261.470],
    ["M9", 212.658, 295.470], ["M9", 212.658, 299.470], ["M9", 212.658, 303.470], ["M9", 212.658, 307.470], ["M9", 212.658, 311.470],
    ["M9", 225.158, 295.470], ["M9", 225.158, 299.470], ["M9", 225.158, 303.470], ["M9", 225.158, 307.470], ["M9", 225.158, 311.470],
]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "rs_ring"
lef = "build/rs_ring/views/rs_ring.lef"
gds = "build/rs_ring/final.gds"
lib = { slow = "build/rs_ring/views/rs_ring_slow.lib", typical = "build/rs_ring/views/rs_ring_typical.lib", fast = "build/rs_ring/views/rs_ring_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Ports that the specification gives no budget: scan is timed in shift mode,
# straps are static, and clocks and resets only take the driver and load
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "fill_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_file.ack"]
reason = "register port handshake: the request into fab_clk and the acknowledge back into reg_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_write", "reg_wdata"]
to = ["u_reg_file.word", "u_reg_file.held_write", "u_reg_file.held_data"]
reason = "the requester holds address, write and data steady while reg_req is high; the fabric captures them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is held while the fabric acknowledge is high and captured in reg_clk when the synchronized acknowledge rises"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1 and 0 are ignored (the interface specification, section Register port)"

[[crossing]]
scheme = "static"
from = ["strap_stop_id", "strap_ring_stops", "strap_tile_depth"]
reason = "straps are tied at the chip level and never change while the stop runs"
