include = "signoff/mdet.limits.toml"
design = "designs/mdet.json"
# a million filler cells: the layout checks take hours
patience = 3

[files]
synth = "build/mdet/synth/mdet.v"
def = "build/mdet/6_final.def"
gds = "build/mdet/6_final.gds"

# the scan ports carry nothing in functional mode; they keep the shift mode's budget, as a share of the core period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch that the scan stitch puts where the chain that hosts the ring_clk flops passes from the core_clk flops to the ring_clk flops"

[power]
workload = "test=workload"

# crossings of the register ring and the reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each passing a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_toggle_q", "u_ring.restart_request_q", "u_ring.status_acknowledge_q", "u_ring.ring_running_q", "u_ring.status_request_q", "u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "configuration toggle, restart request, status acknowledge and the ring's running flag into core_clk; status request and the core reset into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.modulation_q", "u_ring.tone_count_q", "u_ring.noise_weight_q"]
modes = ["func"]
reason = "held configuration, copied by core_clk after the configuration toggle has passed its synchroniser, or in core reset while the synchronised running flag shows the ring held in reset, when the registers keep their reset values"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_missing_q", "u_ring.snapshot_halves_q", "u_ring.snapshot_complete_q"]
modes = ["func"]
reason = "status snapshot, frozen while the request is high and sampled by ring_clk only after the request has passed its synchroniser"

# layout additions
[[retimed]]
registers = ["u_llr.pair_index", "u_llr.half_index", "u_llr.best_state"]
reason = "synthesis names the bits of these unpacked arrays otherwise than the RTL reader, so they do not pair by name; the equivalence check proves the netlist equal to the RTL"

# one chain (14 on the placement of run 027) ends on a ring_clk flop, u_ring.in_data_q[0] there, whose output is that chain's
# scan_out; the stitch picks the flop by placement, so a new layout can move it
[[crossing]]
scheme = "other"
from = ["u_ring.in_data_q[0]"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of the chain that hosts the ring_clk flops drives its scan_out, which carries nothing in functional mode and is timed in shift mode only"
