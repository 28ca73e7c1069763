include = "signoff/mdet_pair.limits.toml"
design = "designs/mdet_pair.json"

[files]
synth = "build/mdet_pair/synth/mdet_pair.v"
def = "build/mdet_pair/6_final.def"
gds = "build/mdet_pair/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdet_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet_pair_shift.sdc"]

# port budgets of the macro, since every pair port is a macro port
[[timing.port]]
name = ["west_r_*", "west_smp_*", "east_r_*", "east_smp_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["west_llr_*", "east_llr_*"]
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["ring_*", "strobe_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["west_scan_*", "east_scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_en", "west_scan_*", "east_scan_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["west_scan_in*", "west_scan_out*", "east_scan_in*", "east_scan_out*"]
stage = "layout"
reason = "the 16 scan chains of each macro are stitched by the macro's layout flow, after synthesis"

# the pair's own reset pins, since the ring's crossings belong to the macro
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each passing a two-flop synchroniser in its own domain inside both macros"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronisers of both macros are chain members clocked by the one shift clock"
