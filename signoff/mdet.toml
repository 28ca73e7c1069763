include = "signoff/mdet.limits.toml"
design = "designs/mdet.json"

[files]
synth = "build/mdet/synth/mdet.v"
def = "build/mdet/6_final.def"
gds = "build/mdet/6_final.gds"

# functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/mdet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet_shift.sdc"]

# the shipped models OR a write into the old word
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by the layout flow, after synthesis"

[power]
workload = "test=workload"
