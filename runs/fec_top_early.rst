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

===================================  ==============  =================
run                                  sdc items       verdict
===================================  ==============  =================
first, stand-in outline              17 of 29        SIGNOFF FAIL
second, stand-in outline             29 of 29        SIGNOFF PARTIAL
partition abstract and slow view     29 of 29        SIGNOFF PARTIAL
===================================  ==============  =================

The second run passed lock, placement (taps), exceptions (8 exceptions, 12
excepted endpoints), sdc and constrained in about 40 s. Without a timing view
of the partition, the paths into and out of the partitions, their
unconstrained endpoints and whether exceptions match a path there were not
judged. The third run, on the placement with ``build/fec_part/fec_part.lef``
and ``build/fec_part/views/fec_part_ss.lib``, timed 47,540 endpoints and
passed all 26 items of constrained::

   PASS  exceptions   3 of 3 items passed, 33 s
   PASS  constrained  26 of 26 items passed, 33 s
   PASS  sdc          29 of 29 items passed, 33 s
   figures: timed_endpoints=47540 exceptions=8 excepted_endpoints=12 max_delays_ns=0.889
   SIGNOFF PARTIAL fec_top (not signed off): 5 passed

An early run judges no slack, clock latency or reference pin, so the port
budgets against the mean clock arrival are still to be seen in a whole run.
