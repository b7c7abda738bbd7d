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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
