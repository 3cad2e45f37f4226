# fec_part: the specification's limits for one partition

kind = "block"
kit = "asap7"

# twice the planned 24,000 instances
cells = 48000

# static drop is linear in current: 3% at 1.25 times virus power is 2.4% at
# virus power, shared as 0.4% in the partition and 2.0% in the top grid
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# virus-load SRAM power, an estimate
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.027]

# outline frozen with the RTL: 54% utilization at the first synthesis gives
# 139.968 x 118.26 um
[[goal]]
figure = "die_area_um2"
max = 16553
