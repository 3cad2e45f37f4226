# fec_top: the specification's limits for the top level

kind = "block"
kit = "asap7"

# twice the planned 16,000 instances of the top's own logic
cells = 32000

# static drop is linear in current: 3% at 1.25 times virus power is 2.4% at
# virus power, shared as 2.0% in the top grid and 0.4% in each partition
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# the divided clock and its forwarded copy
[[timing.clock]]
name = "axil_clk*"
modes = ["func", "capture"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.027]

# the AXI domain runs on the shift clock through the test mux
[[timing.clock]]
name = "axil_clk*"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.027]
optional = true

# adjacent inner decoder
[[timing.port]]
name = "in_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# distant framer
[[timing.port]]
name = "out_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "s_axil_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.978]
output_ns = [0.0, 0.978]

# line rate under the power-virus workload: one block every 256 cycles
[[goal]]
figure = "bench_block_cycles"
max = 256

# outline frozen with the RTL: four partitions and five 8 um channels wide,
# 2:1, so 599.872 x 299.936 um
[[goal]]
figure = "die_area_um2"
max = 179924
