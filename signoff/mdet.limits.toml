# Chamois-MDET hard macro, flat: the specification's limits
kind = "block"
kit = "asap7"

# planned size is about 80,000 cells; this is the ceiling
cells = 160000

[timing]
# a crossing or asynchronous input settles within one core_clk period
max_delay_ns = 0.694

# core_clk 1.44 GHz, ring_clk 100 MHz in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.694
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# R load and samples: the QR block is far
[[timing.port]]
name = ["r_*", "smp_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# LLRs: the deinterleaver sits in the notch
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

# ring and strobe, registered at the pin
[[timing.port]]
name = ["ring_*", "strobe_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan ports in shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
# 3% per rail, shared with the pair level above
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# SRAM power for IR analysis (estimates)
macro_mw = { fakeram7_256x256 = 6.0, fakeram_256x128 = 3.5 }

# one tone per 16 cycles at W = 8
[[goal]]
figure = "bench_mtones_per_s"
min = 90.0

# frozen outline: the notched 2:1 rectangle that 62% starting utilization gives,
# 456.84 x 228.42 um; the figure is the bounding box
[[goal]]
figure = "die_area_um2"
max = 104352.0
