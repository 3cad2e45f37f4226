include = "signoff/fec_part.limits.toml"
design = "designs/fec_part.json"

# The virus load is the sign-off workload. The other sustained run can be
# given here (-D power_run="+test=saturate") for its power and drop.
[vars]
power_run = "+test=workload"

[power]
workload = "$power_run"

[files]
synth = "build/fec_part/synth.v"
odb = "build/fec_part/final.odb"
gds = "build/fec_part/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/fec_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fec_part.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/fec_part.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The partition keeps 300 ps of each boundary path and the top the rest. The
# crossbar output crosses the die to the destination's arbiter, so there the
# partition keeps only 150 ps.
[[timing.port]]
name = "xo_*"
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.710]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched by the layout flow, so the RTL leaves scan_in unread and scan_out tied low"

# memory BIST compare failures
[[coverage.exclude]]
module = "fec_part_bist"
text = ["lo_rdata != {128{expect_value}}", "hi_rdata != {128{expect_value}}", "rf_rdata != {64{expect_value}}"]
reason = "A compare fails only on a defective memory. BIST drives the SRAM ports alone while it runs, and no input can change what it reads back. The stuck-bit model in tests/bist_fault reaches the register file branch."
