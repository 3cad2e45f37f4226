set ::clock_tree_built 1
source flow/fec_top/load.tcl
source flow/fec_top/trunk.tcl
source flow/fec_top/rows.tcl
source flow/fec_top/report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Setup is repaired again on the balanced clocks, which moved whole
# subtrees by up to 100 ps (fourth top: the crossbar's far reach from P3
# and P7 missed by 58 ps after the balance). It runs in a session of its
# own, since in the balance's session repair_timing stopped on the
# router's parasitics (EST-0104) once cells had been removed.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -allow_congestion

set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# Repair, then the changed nets' global routes and the legal placement,
# twice: the second pass repairs what the rerouted nets give back (fifth
# top: the global routing stage's repair ended at +5.1 ps, and its routes
# read -59.4 ps on the same paths).
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_routed
  repair_timing -setup -setup_margin 5 -repair_tns 100
  estimate_unmodelled
  global_route -start_incremental
  snap_to_rows
  detailed_placement
  global_route -end_incremental
  estimate_routed
  puts [format "setup pass %d: worst slack %.1f ps" $pass [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
check_placement -verbose
global_connect
estimate_routed
report_stage setup

write_db $::env(TOP_OUT)
