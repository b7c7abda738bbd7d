# Top level with the four ring partitions as hardened blocks
include = ["signoff/azov_rs.limits.toml", "signoff/azov_rs.common.toml"]
design = "design.json"

[files]
synth = "build/azov_rs/synth.v"
def = "build/azov_rs/final.def"
gds = "build/azov_rs/final.gds"
