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

# Supply bumps. Each rail has its own bumps 50 um apart, where an M9 strap of
# the rail crosses an M8 strap of it, and a bump pad covers 16 um of its M9
# strap, so each bump is fed at five points along that strap. The points
# are printed by flow/azov_rs/bumps.tcl from the final layout.
[power]
sources.VDD = [
    ["M9", 18.908, 32.970], ["M9", 18.908, 36.970], ["M9", 18.908, 40.970], ["M9", 18.908, 44.970], ["M9", 18.908, 48.970],
    ["M9", 18.908, 82.970], ["M9", 18.908, 86.970], ["M9", 18.908, 90.970], ["M9", 18.908, 94.970], ["M9", 18.908, 98.970],
    ["M9", 18.908, 132.970], ["M9", 18.908, 136.970], ["M9", 18.908, 140.970], ["M9", 18.908, 144.970], ["M9", 18.908, 148.970],
    ["M9", 18.908, 182.970], ["M9", 18.908, 186.970], ["M9", 18.908, 190.970], ["M9", 18.908, 194.970], ["M9", 18.908, 198.970],
    ["M9", 18.908, 232.970], ["M9", 18.908, 236.970], ["M9", 18.908, 240.970], ["M9", 18.908, 244.970], ["M9", 18.908, 248.970],
    ["M9", 18.908, 282.970], ["M9", 18.908, 286.970], ["M9", 18.908, 290.970], ["M9", 18.908, 294.970], ["M9", 18.908, 298.970],
    ["M9", 18.908, 332.970], ["M9", 18.908, 336.970], ["M9", 18.908, 340.970], ["M9", 18.908, 344.970], ["M9", 18.908, 348.970],
    ["M9", 68.908, 32.970], ["M9", 68.908, 36.970], ["M9", 68.908, 40.970], ["M9", 68.908, 44.970], ["M9", 68.908, 48.970],
    ["M9", 68.908, 82.970], ["M9", 68.908, 86.970], ["M9", 68.908, 90.970], ["M9", 68.908, 94.970], ["M9", 68.908, 98.970],
    ["M9", 68.908, 132.970], ["M9", 68.908, 136.970], ["M9", 68.908, 140.970], ["M9", 68.908, 144.970], ["M9", 68.908, 148.970],
    ["M9", 68.908, 182.970], ["M9", 68.908, 186.970], ["M9", 68.908, 190.970], ["M9", 68.908, 194.970], ["M9", 68.908, 198.970],
    ["M9", 68.908, 232.970], ["M9", 68.908, 236.970], ["M9", 68.908, 240.970], ["M9", 68.908, 244.970], ["M9", 68.908, 248.970],
    ["M9", 68.908, 282.970], ["M9", 68.908, 286.970], ["M9", 68.908, 290.970], ["M9", 68.908, 294.970], ["M9", 68.908, 298.970],
    ["M9", 68.908, 332.970], ["M9", 68.908, 336.970], ["M9", 68.908, 340.970], ["M9", 68.908, 344.970], ["M9", 68.908, 348.970],
    ["M9", 118.908, 32.970], ["M9", 118.908, 36.970], ["M9", 118.908, 40.970], ["M9", 118.908, 44.970], ["M9", 118.908, 48.970],
    ["M9", 118.908, 82.970], ["M9", 118.908, 86.970], ["M9", 118.908, 90.970], ["M9", 118.908, 94.970], ["M9", 118.908, 98.970],
    ["M9", 118.908, 132.970], ["M9", 118.908, 136.970], ["M9", 118.908, 140.970], ["M9", 118.908, 144.970], ["M9", 118.908, 148.970],
    ["M9", 118.908, 182.970], ["M9", 118.908, 186.970], ["M9", 118.908, 190.970], ["M9", 118.908, 194.970], ["M9", 118.908, 198.970],
    ["M9", 118.908, 232.970], ["M9", 118.908, 236.970], ["M9", 118.908, 240.970], ["M9", 118.908, 244.970], ["M9", 118.908, 248.970],
    ["M9", 118.908, 282.970], ["M9", 118.908, 286.970], ["M9", 118.908, 290.970], ["M9", 118.908, 294.970], ["M9", 118.908, 298.970],
    ["M9", 118.908, 332.970], ["M9", 118.908, 336.970], ["M9", 118.908, 340.970], ["M9", 118.908, 344.970], ["M9", 118.908, 348.970],
    ["M9", 168.908, 32.970], ["M9", 168.908, 36.970], ["M9", 168.908, 40.970], ["M9", 168.908, 44.970], ["M9", 168.908, 48.970],
    ["M9", 168.908, 82.970], ["M9", 168.908, 86.970], ["M9", 168.908, 90.970], ["M9", 168.908, 94.970], ["M9", 168.908, 98.970],
    ["M9", 168.908, 132.970], ["M9", 168.908, 136.970], ["M9", 168.908, 140.970], ["M9", 168.908, 144.970], ["M9", 168.908, 148.970],
    ["M9", 168.908, 182.970], ["M9", 168.908, 186.970], ["M9", 168.908, 190.970], ["M9", 168.908, 194.970], ["M9", 168.908, 198.970],
    ["M9", 168.908, 232.970], ["M9", 168.908, 236.970], ["M9", 168.908, 240.970], ["M9", 168.908, 244.970], ["M9", 168.908, 248.970],
    ["M9", 168.908, 282.970], ["M9", 168.908, 286.970], ["M9", 168.908, 290.970], ["M9", 168.908, 294.970], ["M9", 168.908, 298.970],
    ["M9", 168.908, 332.970], ["M9", 168.908, 336.970], ["M9", 168.908, 340.970], ["M9", 168.908, 344.970], ["M9", 168.908, 348.970],
    ["M9", 218.908, 32.970], ["M9", 218.908, 36.970], ["M9", 218.908, 40.970], ["M9", 218.908, 44.970], ["M9", 218.908, 48.970],
    ["M9", 218.908, 82.970], ["M9", 218.908, 86.970], ["M9", 218.908, 90.970], ["M9", 218.908, 94.970], ["M9", 218.908, 98.970],
    ["M9", 218.908, 132.970], ["M9", 218.908, 136.970], ["M9", 218.908, 140.970], ["M9", 218.908, 144.970], ["M9", 218.908, 148.970],
    ["M9", 218.908, 182.970], ["M9", 218.908, 186.970], ["M9", 218.908, 190.970], ["M9", 218.908, 194.970], ["M9", 218.908, 198.970],
    ["M9", 218.908, 232.970], ["M9", 218.908, 236.970], ["M9", 218.908, 240.970], ["M9", 218.908, 244.970], ["M9", 218.908, 248.970],
    ["M9", 218.908, 282.970], ["M9", 218.908, 286.970], ["M9", 218.908, 290.970], ["M9", 218.908, 294.970], ["M9", 218.908, 298.970],
    ["M9", 218.908, 332.970], ["M9", 218.908, 336.970], ["M9", 218.908, 340.970], ["M9", 218.908, 344.970], ["M9", 218.908, 348.970],
]
sources.VSS = [
    ["M9", 31.408, 45.470], ["M9", 31.408, 49.470], ["M9", 31.408, 53.470], ["M9", 31.408, 57.470], ["M9", 31.408, 61.470],
    ["M9", 31.408, 95.470], ["M9", 31.408, 99.470], ["M9", 31.408, 103.470], ["M9", 31.408, 107.470], ["M9", 31.408, 111.470],
    ["M9", 31.408, 145.470], ["M9", 31.408, 149.470], ["M9", 31.408, 153.470], ["M9", 31.408, 157.470], ["M9", 31.408, 161.470],
    ["M9", 31.408, 195.470], ["M9", 31.408, 199.470], ["M9", 31.408, 203.470], ["M9", 31.408, 207.470], ["M9", 31.408, 211.470],
    ["M9", 31.408, 245.470], ["M9", 31.408, 249.470], ["M9", 31.408, 253.470], ["M9", 31.408, 257.470], ["M9", 31.408, 261.470],
    ["M9", 31.408, 295.470], ["M9", 31.408, 299.470], ["M9", 31.408, 303.470], ["M9", 31.408, 307.470], ["M9", 31.408, 311.470],
    ["M9", 81.408, 45.470], ["M9", 81.408, 49.470], ["M9", 81.408, 53.470], ["M9", 81.408, 57.470], ["M9", 81.408, 61.470],
    ["M9", 81.408, 95.470], ["M9", 81.408, 99.470], ["M9", 81.408, 103.470], ["M9", 81.408, 107.470], ["M9", 81.408, 111.470],
    ["M9", 81.408, 145.470], ["M9", 81.408, 149.470], ["M9", 81.408, 153.470], ["M9", 81.408, 157.470], ["M9", 81.408, 161.470],
    ["M9", 81.408, 195.470], ["M9", 81.408, 199.470], ["M9", 81.408, 203.470], ["M9", 81.408, 207.470], ["M9", 81.408, 211.470],
    ["M9", 81.408, 245.470], ["M9", 81.408, 249.470], ["M9", 81.408, 253.470], ["M9", 81.408, 257.470], ["M9", 81.408, 261.470],
    ["M9", 81.408, 295.470], ["M9", 81.408, 299.470], ["M9", 81.408, 303.470], ["M9", 81.408, 307.470], ["M9", 81.408, 311.470],
    ["M9", 131.408, 45.470], ["M9", 131.408, 49.470], ["M9", 131.408, 53.470], ["M9", 131.408, 57.470], ["M9", 131.408, 61.470],
    ["M9", 131.408, 95.470], ["M9", 131.408, 99.470], ["M9", 131.408, 103.470], ["M9", 131.408, 107.470], ["M9", 131.408, 111.470],
    ["M9", 131.408, 145.470], ["M9", 131.408, 149.470], ["M9", 131.408, 153.470], ["M9", 131.408, 157.470], ["M9", 131.408, 161.470],
    ["M9", 131.408, 195.470], ["M9", 131.408, 199.470], ["M9", 131.408, 203.470], ["M9", 131.408, 207.470], ["M9", 131.408, 211.470],
    ["M9", 131.408, 245.470], ["M9", 131.408, 249.470], ["M9", 131.408, 253.470], ["M9", 131.408, 257.470], ["M9", 131.408, 261.470],
    ["M9", 131.408, 295.470], ["M9", 131.408, 299.470], ["M9", 131.408, 303.470], ["M9", 131.408, 307.470], ["M9", 131.408, 311.470],
    ["M9", 181.408, 45.470], ["M9", 181.408, 49.470], ["M9", 181.408, 53.470], ["M9", 181.408, 57.470], ["M9", 181.408, 61.470],
    ["M9", 181.408, 95.470], ["M9", 181.408, 99.470], ["M9", 181.408, 103.470], ["M9", 181.408, 107.470], ["M9", 181.408, 111.470],
    ["M9", 181.408, 145.470], ["M9", 181.408, 149.470], ["M9", 181.408, 153.470], ["M9", 181.408, 157.470], ["M9", 181.408, 161.470],
    ["M9", 181.408, 195.470], ["M9", 181.408, 199.470], ["M9", 181.408, 203.470], ["M9", 181.408, 207.470], ["M9", 181.408, 211.470],
    ["M9", 181.408, 245.470], ["M9", 181.408, 249.470], ["M9", 181.408, 253.470], ["M9", 181.408, 257.470], ["M9", 181.408, 261.470],
    ["M9", 181.408, 295.470], ["M9", 181.408, 299.470], ["M9", 181.408, 303.470], ["M9", 181.408, 307.470], ["M9", 181.408, 311.470],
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
