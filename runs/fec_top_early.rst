Early sign-off of the top constraints
=====================================

``signoff run signoff/fec_top.toml --early build/fec_top/place.odb`` reads
``flow/sdc/fec_top.sdc`` in the modes func, shift and capture at every
corner. The first run failed the constraint check in every mode::

   FAIL  sdc          17 of 29 items passed, 39 s
     fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.444] ns as written at SS)
     fail driver/func: axil_rst_n, clk, in_data[0] and 304 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
     fail load/func: axil_clk_o, in_ready, out_data[0] and 310 more: no [[timing.port]] gives load_ff (the SDC has 10)
     fail input_delay/shift: axil_rst_n, rst_n, scan_in[0] and 15 more: no [[timing.port]] gives input_ns (the SDC has [0, 4] ns as written at SS); ...

The specification's limits give budgets only for the ingress, egress and
AXI4-Lite ports, in func and capture. ``signoff/fec_top.toml`` now gives the
driver (BUFx4) and load (10 fF) of every port, half a period for the scan
ports and, in capture and shift, the resets, and the same budgets as the SDC
for every port in shift mode.

=========  ==============  =========================
run        sdc items       verdict
=========  ==============  =========================
first      17 of 29        SIGNOFF FAIL
second     29 of 29        SIGNOFF PARTIAL
=========  ==============  =========================

The second run passed lock, placement (taps), exceptions (8 exceptions, 12
excepted endpoints), sdc and constrained in about 40 s. It was made on the
stand-in partition outline, which has no timing view, so the paths into and
out of the partitions, their unconstrained endpoints and whether exceptions
match a path there were not judged.
