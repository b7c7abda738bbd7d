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

# Supply bumps. Each rail has its own bumps 50 um apart both ways, where an
# M9 strap of the rail crosses an M8 strap of it. A bump pad is 16 um across
# and covers the rail's M9 straps within 8 um of its centre, so each of those
# is fed at five points along the pad. The points are printed by
# flow/azov_rs/bumps.tcl from the final layout.
[power]
sources.VDD = [
    ["M9", 31.408, 26.720], ["M9", 31.408, 30.720], ["M9", 31.408, 34.720], ["M9", 31.408, 38.720], ["M9", 31.408, 42.720],
    ["M9", 31.408, 76.720], ["M9", 31.408, 80.720], ["M9", 31.408, 84.720], ["M9", 31.408, 88.720], ["M9", 31.408, 92.720],
    ["M9", 31.408, 126.720], ["M9", 31.408, 130.720], ["M9", 31.408, 134.720], ["M9", 31.408, 138.720], ["M9", 31.408, 142.720],
    ["M9", 31.408, 176.720], ["M9", 31.408, 180.720], ["M9", 31.408, 184.720], ["M9", 31.408, 188.720], ["M9", 31.408, 192.720],
    ["M9", 31.408, 226.720], ["M9", 31.408, 230.720], ["M9", 31.408, 234.720], ["M9", 31.408, 238.720], ["M9", 31.408, 242.720],
    ["M9", 31.408, 276.720], ["M9", 31.408, 280.720], ["M9", 31.408, 284.720], ["M9", 31.408, 288.720], ["M9", 31.408, 292.720],
    ["M9", 31.408, 326.720], ["M9", 31.408, 330.720], ["M9", 31.408, 334.720], ["M9", 31.408, 338.720], ["M9", 31.408, 342.720],
    ["M9", 81.408, 26.720], ["M9", 81.408, 30.720], ["M9", 81.408, 34.720], ["M9", 81.408, 38.720], ["M9", 81.408, 42.720],
    ["M9", 81.408, 76.720], ["M9", 81.408, 80.720], ["M9", 81.408, 84.720], ["M9", 81.408, 88.720], ["M9", 81.408, 92.720],
    ["M9", 81.408, 126.720], ["M9", 81.408, 130.720], ["M9", 81.408, 134.720], ["M9", 81.408, 138.720], ["M9", 81.408, 142.720],
    ["M9", 81.408, 176.720], ["M9", 81.408, 180.720], ["M9", 81.408, 184.720], ["M9", 81.408, 188.720], ["M9", 81.408, 192.720],
    ["M9", 81.408, 226.720], ["M9", 81.408, 230.720], ["M9", 81.408, 234.720], ["M9", 81.408, 238.720], ["M9", 81.408, 242.720],
    ["M9", 81.408, 276.720], ["M9", 81.408, 280.720], ["M9", 81.408, 284.720], ["M9", 81.408, 288.720], ["M9", 81.408, 292.720],
    ["M9", 81.408, 326.720], ["M9", 81.408, 330.720], ["M9", 81.408, 334.720], ["M9", 81.408, 338.720], ["M9", 81.408, 342.720],
    ["M9", 131.408, 26.720], ["M9", 131.408, 30.720], ["M9", 131.408, 34.720], ["M9", 131.408, 38.720], ["M9", 131.408, 42.720],
    ["M9", 131.408, 76.720], ["M9", 131.408, 80.720], ["M9", 131.408, 84.720], ["M9", 131.408, 88.720], ["M9", 131.408, 92.720],
    ["M9", 131.408, 126.720], ["M9", 131.408, 130.720], ["M9", 131.408, 134.720], ["M9", 131.408, 138.720], ["M9", 131.408, 142.720],
    ["M9", 131.408, 176.720], ["M9", 131.408, 180.720], ["M9", 131.408, 184.720], ["M9", 131.408, 188.720], ["M9", 131.408, 192.720],
    ["M9", 131.408, 226.720], ["M9", 131.408, 230.720], ["M9", 131.408, 234.720], ["M9", 131.408, 238.720], ["M9", 131.408, 242.720],
    ["M9", 131.408, 276.720], ["M9", 131.408, 280.720], ["M9", 131.408, 284.720], ["M9", 131.408, 288.720], ["M9", 131.408, 292.720],
    ["M9", 131.408, 326.720], ["M9", 131.408, 330.720], ["M9", 131.408, 334.720], ["M9", 131.408, 338.720], ["M9", 131.408, 342.720],
    ["M9", 181.408, 26.720], ["M9", 181.408, 30.720], ["M9", 181.408, 34.720], ["M9", 181.408, 38.720], ["M9", 181.408, 42.720],
    ["M9", 181.408, 76.720], ["M9", 181.408, 80.720], ["M9", 181.408, 84.720], ["M9", 181.408, 88.720], ["M9", 181.408, 92.720],
    ["M9", 181.408, 126.720], ["M9", 181.408, 130.720], ["M9", 181.408, 134.720], ["M9", 181.408, 138.720], ["M9", 181.408, 142.720],
    ["M9", 181.408, 176.720], ["M9", 181.408, 180.720], ["M9", 181.408, 184.720], ["M9", 181.408, 188.720], ["M9", 181.408, 192.720],
    ["M9", 181.408, 226.720], ["M9", 181.408, 230.720], ["M9", 181.408, 234.720], ["M9", 181.408, 238.720], ["M9", 181.408, 242.720],
    ["M9", 181.408, 276.720], ["M9", 181.408, 280.720], ["M9", 181.408, 284.720], ["M9", 181.408, 288.720], ["M9", 181.408, 292.720],
    ["M9", 181.408, 326.720], ["M9", 181.408, 330.720], ["M9", 181.408, 334.720], ["M9", 181.408, 338.720], ["M9", 181.408, 342.720],
    ["M9", 231.408, 26.720], ["M9", 231.408, 30.720], ["M9", 231.408, 34.720], ["M9", 231.408, 38.720], ["M9", 231.408, 42.720],
    ["M9", 231.408, 76.720], ["M9", 231.408, 80.720], ["M9", 231.408, 84.720], ["M9", 231.408, 88.720], ["M9", 231.408, 92.720],
    ["M9", 231.408, 126.720], ["M9", 231.408, 130.720], ["M9", 231.408, 134.720], ["M9", 231.408, 138.720], ["M9", 231.408, 142.720],
    ["M9", 231.408, 176.720], ["M9", 231.408, 180.720], ["M9", 231.408, 184.720], ["M9", 231.408, 188.720], ["M9", 231.408, 192.720],
    ["M9", 231.408, 226.720], ["M9", 231.408, 230.720], ["M9", 231.408, 234.720], ["M9", 231.408, 238.720], ["M9", 231.408, 242.720],
    ["M9", 231.408, 276.720], ["M9", 231.408, 280.720], ["M9", 231.408, 284.720], ["M9", 231.408, 288.720], ["M9", 231.408, 292.720],
    ["M9", 231.408, 326.720], ["M9", 231.408, 330.720], ["M9", 231.408, 334.720], ["M9", 231.408, 338.720], ["M9", 231.408, 342.720],
]
sources.VSS = [
    ["M9", 37.658, 32.970], ["M9", 37.658, 36.970], ["M9", 37.658, 40.970], ["M9", 37.658, 44.970], ["M9", 37.658, 48.970],
    ["M9", 37.658, 82.970], ["M9", 37.658, 86.970], ["M9", 37.658, 90.970], ["M9", 37.658, 94.970], ["M9", 37.658, 98.970],
    ["M9", 37.658, 132.970], ["M9", 37.658, 136.970], ["M9", 37.658, 140.970], ["M9", 37.658, 144.970], ["M9", 37.658, 148.970],
    ["M9", 37.658, 182.970], ["M9", 37.658, 186.970], ["M9", 37.658, 190.970], ["M9", 37.658, 194.970], ["M9", 37.658, 198.970],
    ["M9", 37.658, 232.970], ["M9", 37.658, 236.970], ["M9", 37.658, 240.970], ["M9", 37.658, 244.970], ["M9", 37.658, 248.970],
    ["M9", 37.658, 282.970], ["M9", 37.658, 286.970], ["M9", 37.658, 290.970], ["M9", 37.658, 294.970], ["M9", 37.658, 298.970],
    ["M9", 37.658, 332.970], ["M9", 37.658, 336.970], ["M9", 37.658, 340.970], ["M9", 37.658, 344.970], ["M9", 37.658, 348.970],
    ["M9", 87.658, 32.970], ["M9", 87.658, 36.970], ["M9", 87.658, 40.970], ["M9", 87.658, 44.970], ["M9", 87.658, 48.970],
    ["M9", 87.658, 82.970], ["M9", 87.658, 86.970], ["M9", 87.658, 90.970], ["M9", 87.658, 94.970], ["M9", 87.658, 98.970],
    ["M9", 87.658, 132.970], ["M9", 87.658, 136.970], ["M9", 87.658, 140.970], ["M9", 87.658, 144.970], ["M9", 87.658, 148.970],
    ["M9", 87.658, 182.970], ["M9", 87.658, 186.970], ["M9", 87.658, 190.970], ["M9", 87.658, 194.970], ["M9", 87.658, 198.970],
    ["M9", 87.658, 232.970], ["M9", 87.658, 236.970], ["M9", 87.658, 240.970], ["M9", 87.658, 244.970], ["M9", 87.658, 248.970],
    ["M9", 87.658, 282.970], ["M9", 87.658, 286.970], ["M9", 87.658, 290.970], ["M9", 87.658, 294.970], ["M9", 87.658, 298.970],
    ["M9", 87.658, 332.970], ["M9", 87.658, 336.970], ["M9", 87.658, 340.970], ["M9", 87.658, 344.970], ["M9", 87.658, 348.970],
    ["M9", 137.658, 32.970], ["M9", 137.658, 36.970], ["M9", 137.658, 40.970], ["M9", 137.658, 44.970], ["M9", 137.658, 48.970],
    ["M9", 137.658, 82.970], ["M9", 137.658, 86.970], ["M9", 137.658, 90.970], ["M9", 137.658, 94.970], ["M9", 137.658, 98.970],
    ["M9", 137.658, 132.970], ["M9", 137.658, 136.970], ["M9", 137.658, 140.970], ["M9", 137.658, 144.970], ["M9", 137.658, 148.970],
    ["M9", 137.658, 182.970], ["M9", 137.658, 186.970], ["M9", 137.658, 190.970], ["M9", 137.658, 194.970], ["M9", 137.658, 198.970],
    ["M9", 137.658, 232.970], ["M9", 137.658, 236.970], ["M9", 137.658, 240.970], ["M9", 137.658, 244.970], ["M9", 137.658, 248.970],
    ["M9", 137.658, 282.970], ["M9", 137.658, 286.970], ["M9", 137.658, 290.970], ["M9", 137.658, 294.970], ["M9", 137.658, 298.970],
    ["M9", 137.658, 332.970], ["M9", 137.658, 336.970], ["M9", 137.658, 340.970], ["M9", 137.658, 344.970], ["M9", 137.658, 348.970],
    ["M9", 187.658, 32.970], ["M9", 187.658, 36.970], ["M9", 187.658, 40.970], ["M9", 187.658, 44.970], ["M9", 187.658, 48.970],
    ["M9", 187.658, 82.970], ["M9", 187.658, 86.970], ["M9", 187.658, 90.970], ["M9", 187.658, 94.970], ["M9", 187.658, 98.970],
    ["M9", 187.658, 132.970], ["M9", 187.658, 136.970], ["M9", 187.658, 140.970], ["M9", 187.658, 144.970], ["M9", 187.658, 148.970],
    ["M9", 187.658, 182.970], ["M9", 187.658, 186.970], ["M9", 187.658, 190.970], ["M9", 187.658, 194.970], ["M9", 187.658, 198.970],
    ["M9", 187.658, 232.970], ["M9", 187.658, 236.970], ["M9", 187.658, 240.970], ["M9", 187.658, 244.970], ["M9", 187.658, 248.970],
    ["M9", 187.658, 282.970], ["M9", 187.658, 286.970], ["M9", 187.658, 290.970], ["M9", 187.658, 294.970], ["M9", 187.658, 298.970],
    ["M9", 187.658, 332.970], ["M9", 187.658, 336.970], ["M9", 187.658, 340.970], ["M9", 187.658, 344.970], ["M9", 187.658, 348.970],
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

# The outline fixed at RTL freeze (the plan, section RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 84888
