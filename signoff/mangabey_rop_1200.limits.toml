# Mangabey-ROP sign-off limits of the 1.2 GHz speed grade: the block specification with an 833 ps core clock
kind = "block"
kit = "asap7"
# planned size is about 50,000 instances; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
# crossings and asynchronous inputs settle within one core clock period
max_delay_ns = 0.833

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# scan shift mode, both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# quad input, west edge
[[timing.port]]
name = "quad_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# L2 write link, south edge
[[timing.port]]
name = "l2_credit"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "l2_*"
modes = ["func"]
output_ns = [0.0, 0.340]

# flush and status, north edge
[[timing.port]]
name = ["flush_*", "status_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# APB, north edge, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# clock spine tap
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specification's 1.2 and 0.8 mW at 943 ps, scaled to 833 ps at the same accesses per cycle
macro_mw.fakeram7_128x64 = 1.36
macro_mw.fakeram_32x46 = 0.91

[[goal]]
figure = "bench_quads_per_kcycle"
min = 900

# outline frozen at RTL freeze: 229.824 x 153.36 um die, 3:2 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 35245
max = 35246
