# Top level with the four ring partitions as hardened blocks
include = "signoff/azov_rs.limits.toml"
design = "design.json"

[files]
synth = "build/azov_rs/synth.v"
def = "build/azov_rs/final.def"
gds = "build/azov_rs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/azov_rs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azov_rs_shift.sdc"]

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
scheme = "static"
from = ["strap_stop_id", "strap_ring_stops", "strap_tile_depth"]
reason = "straps are tied at the chip level and never change while the stop runs"
