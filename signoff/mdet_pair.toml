include = "signoff/mdet_pair.limits.toml"
design = "designs/mdet_pair.json"

[files]
synth = "build/mdet_pair/synth/mdet_pair.v"
def = "build/mdet_pair/6_final.def"
gds = "build/mdet_pair/6_final.gds"

# the hardened macro, timed from its own models
[[macro]]
name = "mdet"
lef = "build/mdet/views/mdet.lef"
gds = "build/mdet/6_final.gds"
lib = { slow = "build/mdet/views/mdet_ss.lib", typical = "build/mdet/views/mdet_tt.lib", fast = "build/mdet/views/mdet_ff.lib" }

# the shipped models OR a write into the old word
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
