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

[power]
workload = "test=workload"
# An estimate until the macro's own sign-off run reports its power: 175 mW of cells at TT from the macro's final netlist and
# routed parasitics with the activity of its workload run, and the plan's 76 mW for its 16 SRAMs.
macro_mw.mdet = 250.0
# Bumps of 16 um on a 36 um grid, VDD and VSS in a checkerboard, each feeding every M9 strap of its net that it overlaps at the
# bump's centre. make pair-ir writes this list from the routed grid, as build/mdet_pair/reports/6_final_sources.toml.
sources.VDD = [
  ["M9", 21.600, 18.000], ["M9", 16.200, 18.000], ["M9", 10.800, 18.000], ["M9", 97.200, 18.000],
  ["M9", 91.800, 18.000], ["M9", 86.400, 18.000], ["M9", 167.400, 18.000], ["M9", 162.000, 18.000],
  ["M9", 156.600, 18.000], ["M9", 237.600, 18.000], ["M9", 232.200, 18.000], ["M9", 226.800, 18.000],
  ["M9", 313.200, 18.000], ["M9", 307.800, 18.000], ["M9", 302.400, 18.000], ["M9", 529.200, 18.000],
  ["M9", 523.800, 18.000], ["M9", 518.400, 18.000], ["M9", 599.400, 18.000], ["M9", 594.000, 18.000],
  ["M9", 588.600, 18.000], ["M9", 669.600, 18.000], ["M9", 664.200, 18.000], ["M9", 658.800, 18.000],
  ["M9", 745.200, 18.000], ["M9", 739.800, 18.000], ["M9", 734.400, 18.000], ["M9", 59.400, 54.000],
  ["M9", 54.000, 54.000], ["M9", 48.600, 54.000], ["M9", 129.600, 54.000], ["M9", 124.200, 54.000],
  ["M9", 118.800, 54.000], ["M9", 205.200, 54.000], ["M9", 199.800, 54.000], ["M9", 194.400, 54.000],
  ["M9", 275.400, 54.000], ["M9", 270.000, 54.000], ["M9", 264.600, 54.000], ["M9", 340.200, 54.000],
  ["M9", 334.800, 54.000], ["M9", 491.400, 54.000], ["M9", 486.000, 54.000], ["M9", 480.600, 54.000],
  ["M9", 561.600, 54.000], ["M9", 556.200, 54.000], ["M9", 550.800, 54.000], ["M9", 637.200, 54.000],
  ["M9", 631.800, 54.000], ["M9", 626.400, 54.000], ["M9", 707.400, 54.000], ["M9", 702.000, 54.000],
  ["M9", 696.600, 54.000], ["M9", 777.600, 54.000], ["M9", 772.200, 54.000], ["M9", 766.800, 54.000],
  ["M9", 21.600, 90.000], ["M9", 16.200, 90.000], ["M9", 10.800, 90.000], ["M9", 97.200, 90.000],
  ["M9", 91.800, 90.000], ["M9", 86.400, 90.000], ["M9", 167.400, 90.000], ["M9", 162.000, 90.000],
  ["M9", 156.600, 90.000], ["M9", 237.600, 90.000], ["M9", 232.200, 90.000], ["M9", 226.800, 90.000],
  ["M9", 313.200, 90.000], ["M9", 307.800, 90.000], ["M9", 302.400, 90.000], ["M9", 383.400, 90.000],
  ["M9", 378.000, 90.000], ["M9", 372.600, 90.000], ["M9", 453.600, 90.000], ["M9", 448.200, 90.000],
  ["M9", 442.800, 90.000], ["M9", 529.200, 90.000], ["M9", 523.800, 90.000], ["M9", 518.400, 90.000],
  ["M9", 599.400, 90.000], ["M9", 594.000, 90.000], ["M9", 588.600, 90.000], ["M9", 669.600, 90.000],
  ["M9", 664.200, 90.000], ["M9", 658.800, 90.000], ["M9", 745.200, 90.000], ["M9", 739.800, 90.000],
  ["M9", 734.400, 90.000], ["M9", 815.400, 90.000], ["M9", 810.000, 90.000], ["M9", 804.600, 90.000],
  ["M9", 885.600, 90.000], ["M9", 880.200, 90.000], ["M9", 874.800, 90.000], ["M9", 59.400, 126.000],
  ["M9", 54.000, 126.000], ["M9", 48.600, 126.000], ["M9", 129.600, 126.000], ["M9", 124.200, 126.000],
  ["M9", 118.800, 126.000], ["M9", 205.200, 126.000], ["M9", 199.800, 126.000], ["M9", 194.400, 126.000],
  ["M9", 275.400, 126.000], ["M9", 270.000, 126.000], ["M9", 264.600, 126.000], ["M9", 345.600, 126.000],
  ["M9", 340.200, 126.000], ["M9", 334.800, 126.000], ["M9", 421.200, 126.000], ["M9", 415.800, 126.000],
  ["M9", 410.400, 126.000], ["M9", 491.400, 126.000], ["M9", 486.000, 126.000], ["M9", 480.600, 126.000],
  ["M9", 561.600, 126.000], ["M9", 556.200, 126.000], ["M9", 550.800, 126.000], ["M9", 637.200, 126.000],
  ["M9", 631.800, 126.000], ["M9", 626.400, 126.000], ["M9", 707.400, 126.000], ["M9", 702.000, 126.000],
  ["M9", 696.600, 126.000], ["M9", 777.600, 126.000], ["M9", 772.200, 126.000], ["M9", 766.800, 126.000],
  ["M9", 853.200, 126.000], ["M9", 847.800, 126.000], ["M9", 842.400, 126.000], ["M9", 21.600, 162.000],
  ["M9", 16.200, 162.000], ["M9", 10.800, 162.000], ["M9", 97.200, 162.000], ["M9", 91.800, 162.000],
  ["M9", 86.400, 162.000], ["M9", 167.400, 162.000], ["M9", 162.000, 162.000], ["M9", 156.600, 162.000],
  ["M9", 237.600, 162.000], ["M9", 232.200, 162.000], ["M9", 226.800, 162.000], ["M9", 313.200, 162.000],
  ["M9", 307.800, 162.000], ["M9", 302.400, 162.000], ["M9", 383.400, 162.000], ["M9", 378.000, 162.000],
  ["M9", 372.600, 162.000], ["M9", 453.600, 162.000], ["M9", 448.200, 162.000], ["M9", 442.800, 162.000],
  ["M9", 529.200, 162.000], ["M9", 523.800, 162.000], ["M9", 518.400, 162.000], ["M9", 599.400, 162.000],
  ["M9", 594.000, 162.000], ["M9", 588.600, 162.000], ["M9", 669.600, 162.000], ["M9", 664.200, 162.000],
  ["M9", 658.800, 162.000], ["M9", 745.200, 162.000], ["M9", 739.800, 162.000], ["M9", 734.400, 162.000],
  ["M9", 815.400, 162.000], ["M9", 810.000, 162.000], ["M9", 804.600, 162.000], ["M9", 885.600, 162.000],
  ["M9", 880.200, 162.000], ["M9", 874.800, 162.000], ["M9", 59.400, 198.000], ["M9", 54.000, 198.000],
  ["M9", 48.600, 198.000], ["M9", 129.600, 198.000], ["M9", 124.200, 198.000], ["M9", 118.800, 198.000],
  ["M9", 205.200, 198.000], ["M9", 199.800, 198.000], ["M9", 194.400, 198.000], ["M9", 275.400, 198.000],
  ["M9", 270.000, 198.000], ["M9", 264.600, 198.000], ["M9", 345.600, 198.000], ["M9", 340.200, 198.000],
  ["M9", 334.800, 198.000], ["M9", 421.200, 198.000], ["M9", 415.800, 198.000], ["M9", 410.400, 198.000],
  ["M9", 491.400, 198.000], ["M9", 486.000, 198.000], ["M9", 480.600, 198.000], ["M9", 561.600, 198.000],
  ["M9", 556.200, 198.000], ["M9", 550.800, 198.000], ["M9", 637.200, 198.000], ["M9", 631.800, 198.000],
  ["M9", 626.400, 198.000], ["M9", 707.400, 198.000], ["M9", 702.000, 198.000], ["M9", 696.600, 198.000],
  ["M9", 777.600, 198.000], ["M9", 772.200, 198.000], ["M9", 766.800, 198.000], ["M9", 853.200, 198.000],
  ["M9", 847.800, 198.000], ["M9", 842.400, 198.000],
]
sources.VSS = [
  ["M9", 62.100, 18.000], ["M9", 56.700, 18.000], ["M9", 51.300, 18.000], ["M9", 45.900, 18.000],
  ["M9", 132.300, 18.000], ["M9", 126.900, 18.000], ["M9", 121.500, 18.000], ["M9", 202.500, 18.000],
  ["M9", 197.100, 18.000], ["M9", 191.700, 18.000], ["M9", 278.100, 18.000], ["M9", 272.700, 18.000],
  ["M9", 267.300, 18.000], ["M9", 261.900, 18.000], ["M9", 337.500, 18.000], ["M9", 494.100, 18.000],
  ["M9", 488.700, 18.000], ["M9", 483.300, 18.000], ["M9", 477.900, 18.000], ["M9", 564.300, 18.000],
  ["M9", 558.900, 18.000], ["M9", 553.500, 18.000], ["M9", 634.500, 18.000], ["M9", 629.100, 18.000],
  ["M9", 623.700, 18.000], ["M9", 710.100, 18.000], ["M9", 704.700, 18.000], ["M9", 699.300, 18.000],
  ["M9", 693.900, 18.000], ["M9", 780.300, 18.000], ["M9", 774.900, 18.000], ["M9", 769.500, 18.000],
  ["M9", 24.300, 54.000], ["M9", 18.900, 54.000], ["M9", 13.500, 54.000], ["M9", 94.500, 54.000],
  ["M9", 89.100, 54.000], ["M9", 83.700, 54.000], ["M9", 170.100, 54.000], ["M9", 164.700, 54.000],
  ["M9", 159.300, 54.000], ["M9", 153.900, 54.000], ["M9", 240.300, 54.000], ["M9", 234.900, 54.000],
  ["M9", 229.500, 54.000], ["M9", 310.500, 54.000], ["M9", 305.100, 54.000], ["M9", 299.700, 54.000],
  ["M9", 526.500, 54.000], ["M9", 521.100, 54.000], ["M9", 515.700, 54.000], ["M9", 602.100, 54.000],
  ["M9", 596.700, 54.000], ["M9", 591.300, 54.000], ["M9", 585.900, 54.000], ["M9", 672.300, 54.000],
  ["M9", 666.900, 54.000], ["M9", 661.500, 54.000], ["M9", 742.500, 54.000], ["M9", 737.100, 54.000],
  ["M9", 731.700, 54.000], ["M9", 62.100, 90.000], ["M9", 56.700, 90.000], ["M9", 51.300, 90.000],
  ["M9", 45.900, 90.000], ["M9", 132.300, 90.000], ["M9", 126.900, 90.000], ["M9", 121.500, 90.000],
  ["M9", 202.500, 90.000], ["M9", 197.100, 90.000], ["M9", 191.700, 90.000], ["M9", 278.100, 90.000],
  ["M9", 272.700, 90.000], ["M9", 267.300, 90.000], ["M9", 261.900, 90.000], ["M9", 348.300, 90.000],
  ["M9", 342.900, 90.000], ["M9", 337.500, 90.000], ["M9", 418.500, 90.000], ["M9", 413.100, 90.000],
  ["M9", 407.700, 90.000], ["M9", 494.100, 90.000], ["M9", 488.700, 90.000], ["M9", 483.300, 90.000],
  ["M9", 477.900, 90.000], ["M9", 564.300, 90.000], ["M9", 558.900, 90.000], ["M9", 553.500, 90.000],
  ["M9", 634.500, 90.000], ["M9", 629.100, 90.000], ["M9", 623.700, 90.000], ["M9", 710.100, 90.000],
  ["M9", 704.700, 90.000], ["M9", 699.300, 90.000], ["M9", 693.900, 90.000], ["M9", 780.300, 90.000],
  ["M9", 774.900, 90.000], ["M9", 769.500, 90.000], ["M9", 850.500, 90.000], ["M9", 845.100, 90.000],
  ["M9", 839.700, 90.000], ["M9", 24.300, 126.000], ["M9", 18.900, 126.000], ["M9", 13.500, 126.000],
  ["M9", 94.500, 126.000], ["M9", 89.100, 126.000], ["M9", 83.700, 126.000], ["M9", 170.100, 126.000],
  ["M9", 164.700, 126.000], ["M9", 159.300, 126.000], ["M9", 153.900, 126.000], ["M9", 240.300, 126.000],
  ["M9", 234.900, 126.000], ["M9", 229.500, 126.000], ["M9", 310.500, 126.000], ["M9", 305.100, 126.000],
  ["M9", 299.700, 126.000], ["M9", 386.100, 126.000], ["M9", 380.700, 126.000], ["M9", 375.300, 126.000],
  ["M9", 369.900, 126.000], ["M9", 456.300, 126.000], ["M9", 450.900, 126.000], ["M9", 445.500, 126.000],
  ["M9", 526.500, 126.000], ["M9", 521.100, 126.000], ["M9", 515.700, 126.000], ["M9", 602.100, 126.000],
  ["M9", 596.700, 126.000], ["M9", 591.300, 126.000], ["M9", 585.900, 126.000], ["M9", 672.300, 126.000],
  ["M9", 666.900, 126.000], ["M9", 661.500, 126.000], ["M9", 742.500, 126.000], ["M9", 737.100, 126.000],
  ["M9", 731.700, 126.000], ["M9", 818.100, 126.000], ["M9", 812.700, 126.000], ["M9", 807.300, 126.000],
  ["M9", 801.900, 126.000], ["M9", 888.300, 126.000], ["M9", 882.900, 126.000], ["M9", 877.500, 126.000],
  ["M9", 62.100, 162.000], ["M9", 56.700, 162.000], ["M9", 51.300, 162.000], ["M9", 45.900, 162.000],
  ["M9", 132.300, 162.000], ["M9", 126.900, 162.000], ["M9", 121.500, 162.000], ["M9", 202.500, 162.000],
  ["M9", 197.100, 162.000], ["M9", 191.700, 162.000], ["M9", 278.100, 162.000], ["M9", 272.700, 162.000],
  ["M9", 267.300, 162.000], ["M9", 261.900, 162.000], ["M9", 348.300, 162.000], ["M9", 342.900, 162.000],
  ["M9", 337.500, 162.000], ["M9", 418.500, 162.000], ["M9", 413.100, 162.000], ["M9", 407.700, 162.000],
  ["M9", 494.100, 162.000], ["M9", 488.700, 162.000], ["M9", 483.300, 162.000], ["M9", 477.900, 162.000],
  ["M9", 564.300, 162.000], ["M9", 558.900, 162.000], ["M9", 553.500, 162.000], ["M9", 634.500, 162.000],
  ["M9", 629.100, 162.000], ["M9", 623.700, 162.000], ["M9", 710.100, 162.000], ["M9", 704.700, 162.000],
  ["M9", 699.300, 162.000], ["M9", 693.900, 162.000], ["M9", 780.300, 162.000], ["M9", 774.900, 162.000],
  ["M9", 769.500, 162.000], ["M9", 850.500, 162.000], ["M9", 845.100, 162.000], ["M9", 839.700, 162.000],
  ["M9", 24.300, 198.000], ["M9", 18.900, 198.000], ["M9", 13.500, 198.000], ["M9", 94.500, 198.000],
  ["M9", 89.100, 198.000], ["M9", 83.700, 198.000], ["M9", 170.100, 198.000], ["M9", 164.700, 198.000],
  ["M9", 159.300, 198.000], ["M9", 153.900, 198.000], ["M9", 240.300, 198.000], ["M9", 234.900, 198.000],
  ["M9", 229.500, 198.000], ["M9", 310.500, 198.000], ["M9", 305.100, 198.000], ["M9", 299.700, 198.000],
  ["M9", 386.100, 198.000], ["M9", 380.700, 198.000], ["M9", 375.300, 198.000], ["M9", 369.900, 198.000],
  ["M9", 456.300, 198.000], ["M9", 450.900, 198.000], ["M9", 445.500, 198.000], ["M9", 526.500, 198.000],
  ["M9", 521.100, 198.000], ["M9", 515.700, 198.000], ["M9", 602.100, 198.000], ["M9", 596.700, 198.000],
  ["M9", 591.300, 198.000], ["M9", 585.900, 198.000], ["M9", 672.300, 198.000], ["M9", 666.900, 198.000],
  ["M9", 661.500, 198.000], ["M9", 742.500, 198.000], ["M9", 737.100, 198.000], ["M9", 731.700, 198.000],
  ["M9", 818.100, 198.000], ["M9", 812.700, 198.000], ["M9", 807.300, 198.000], ["M9", 801.900, 198.000],
  ["M9", 888.300, 198.000], ["M9", 882.900, 198.000], ["M9", 877.500, 198.000],
]

# the pair's own reset pins, since the ring's crossings belong to the macro
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins wired straight to both macros, where each passes a two-flop synchroniser in its own domain that the macro's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronisers of both macros are chain members clocked by the one shift clock"

[[crossing]]
scheme = "other"
from = ["u_west.scan_out[14]", "u_east.scan_out[14]"]
to = ["west_scan_out", "east_scan_out"]
modes = ["func"]
reason = "the last flop of each macro's scan chain 14 is a ring_clk flop that drives scan_out[14], which carries nothing in functional mode and is timed in shift mode only"

[[crossing]]
scheme = "other"
from = ["west_r_valid", "west_r_data", "west_smp_valid", "west_smp_data", "west_smp_tone", "west_llr_ready", "east_r_valid", "east_r_data", "east_smp_valid", "east_smp_data", "east_smp_tone", "east_llr_ready", "strobe_in", "ring_in_data", "ring_in_frame"]
modes = ["shift"]
reason = "in scan shift every flop of both macros takes SI, so no flop captures what the functional inputs carry, and the shift constraints take them off timing"
