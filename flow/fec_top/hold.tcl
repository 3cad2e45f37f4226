set ::clock_tree_built 1
source flow/fec_top/load.tcl
source flow/fec_top/trunk.tcl
source flow/fec_top/rows.tcl
source flow/fec_top/report.tcl
source flow/fec_top/axil_source.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Hold is repaired in a session with the fast corner alone. With the slow
# corner beside it, the AXI clock takes the slow latency up to its divider
# and shows misses that no sign-off session has. Shift comes last, since
# its reset port delays and the extra uncertainty below stay for the rest
# of the session.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -allow_congestion

# The margin covers what sign-off's extraction and the partitions' own
# clock trees add at FF (third top: the flow ended at +6 ps and sign-off
# read -28 ps in func and -52 ps in shift).
global_route -start_incremental
axil_source_protect $block
# Slew and capacitance at the fast corner first: the scan enable's leaves
# in u_sched read 321.3 ps at FF against the 320 ps limit at sign-off of
# the seventh top run, and 307.0 ps at SS, the corner of the global
# routing stage's repair.
read_mode func
set_propagated_clock [all_clocks]
estimate_routed
repair_design -slew_margin 10 -cap_margin 10
# In shift the AXI registers take clk through the test input of the AXI
# clock mux, so a chain's step from an AXI register to a core register has
# no clock path in common but the clk port, and no pessimism comes back on
# it. Routing moves the two trees apart there: top run 8's hold stage left
# u_axil.w_bits[2] to u_sched.tap_col[8]/SI at +15.0 ps, and sign-off read
# -59.6 ps at FF. Those steps are repaired here with 70 ps of hold
# uncertainty on top of the constraints' 8 ps; shift runs at 125 MHz, so
# the delay costs no setup. The constraints themselves are not changed.
# Hold repair may use the HB delay cells, which the dont-use pattern *xp*
# bars elsewhere. With buffers alone, func at FF reached the repair's
# buffer limit (RSZ-0060) at 6,301 buffers with endpoints still under the
# margin: 4,140 endpoints under 15 ps, 52.1 ns in all to the margin, most of
# it on scan steps in the egress and crossbar and on the ingress input
# registers. They are freed for these repairs alone, so that slew repair
# never takes a delay cell as a buffer.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
foreach mode {func capture shift} {
  read_mode $mode
  if {$mode eq "shift"} {
    set_clock_uncertainty -hold 78 -from [get_clocks axil_clk] -to [get_clocks clk]
  }
  set_propagated_clock [all_clocks]
  estimate_routed
  repair_timing -hold -hold_margin 15
}
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
estimate_unmodelled
snap_to_rows
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(TOP_REPORTS)/hold_congestion.rpt
check_placement -verbose
global_connect
estimate_routed
report_stage hold
axil_source_check $block

write_db $::env(TOP_OUT)
