# two abutted Chamois-MDET instances: the specification's limits
kind = "block"
kit = "asap7"

# the pair's own cells: a buffer at each of about 1,200 ports and the shared-input chains
cells = 2600

[timing]
max_delay_ns = 0.694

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

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
# 3% per rail, shared with the macro level below
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"
