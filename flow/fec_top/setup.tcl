set ::clock_tree_built 1
source flow/fec_top/load.tcl
source flow/fec_top/trunk.tcl
source flow/fec_top/rows.tcl
source flow/fec_top/report.tcl
source flow/fec_top/crossing.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Setup is repaired again on the balanced clocks, which moved whole
# subtrees by up to 100 ps (fourth top: the crossbar's far reach from P3
# and P7 missed by 58 ps after the balance). It runs in a session of its
# own, since in the balance's session repair_timing stopped on the
# router's parasitics (EST-0104) once cells had been removed.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -allow_congestion

read_mode func
set_propagated_clock [all_clocks]
# The margin covers what the routed extraction and the partitions' own
# trees add to the paths at the partition boundary and the output ports
# (sixth top: the stage ended at 0 ps, sign-off read -13.6 ps on the
# egress read pointer to out_data, and flat timing -23.6 ps from the
# ingress data registers into the partitions' row registers).
# Repair, then the changed nets' global routes and the legal placement,
# twice: the second pass repairs what the rerouted nets give back (fifth
# top: the global routing stage's repair ended at +5.1 ps, and its routes
# read -59.4 ps on the same paths).
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_routed
  repair_timing -setup -setup_margin 20 -repair_tns 100
  estimate_unmodelled
  global_route -start_incremental
  move_crossing_pairs
  snap_to_rows
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_routed
  puts [format "setup pass %d: worst slack %.1f ps" $pass [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
check_placement -verbose
global_connect
estimate_routed
report_stage setup

write_db $::env(TOP_OUT)
