# Ring partition, hardened once and placed four times in the top
include = "signoff/rs_ring.limits.toml"
design = "designs/rs_ring.json"

[files]
synth = "build/rs_ring/synth.v"
def = "build/rs_ring/final.def"
gds = "build/rs_ring/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rs_ring_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rs_ring_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# the top's injection queues, which the bench that tests the partition where
# it stands simulates around it
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Port budgets of the partition, derived in its SDC from the top's port
# budgets and the lane-change budget (the plan, section Lane-change timing).
# The least input delays of the lane-change, pop and reset inputs are what
# the routed top guarantees at those pins, less the allowances that the SDC
# gives beside each (scripts/input_hold_delays.tcl, run rel4). The inputs
# that the stop's own ports drive keep 0.
[[timing.port]]
name = "lc_*_take*"
modes = ["func"]
input_ns = [0.007, 0.663]
output_ns = [0.0, 0.863]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lc_*_grant"
modes = ["func"]
input_ns = [0.007, 0.663]
output_ns = [0.0, 0.863]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lc_*"
modes = ["func"]
input_ns = [0.005, 0.823]
output_ns = [0.0, 0.863]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ej_*_pop"
modes = ["func"]
input_ns = [0.018, 0.496]
output_ns = [0.0, 0.823]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ej_*"
modes = ["func"]
input_ns = [0.0, 0.496]
output_ns = [0.0, 0.823]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.823]
output_ns = [0.0, 0.823]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.010, 0.296]
output_ns = [0.0, 0.296]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.616]
output_ns = [0.0, 0.616]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lc_*_take*"
modes = ["shift"]
input_ns = [0.007, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lc_*_grant"
modes = ["shift"]
input_ns = [0.007, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lc_*"
modes = ["shift"]
input_ns = [0.005, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ej_*_pop"
modes = ["shift"]
input_ns = [0.018, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fab_rst_n"
modes = ["shift"]
input_ns = [0.01, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
