set ::clock_tree_built 1
source flow/fec_top/load.tcl
source flow/fec_top/trunk.tcl
source flow/fec_top/rows.tcl
source flow/fec_top/report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

source flow/fec_top/crossing.tcl
move_crossing_pairs
snap_to_rows
detailed_placement

# global route
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(TOP_REPORTS)/grt_congestion.rpt
estimate_routed
report_stage grt_pre_repair

# Repair on the routed parasitics, with margin: sign-off's extraction
# reads slews 10 to 15% above these (third top: 215 pins over 320 ps at
# SS, 357 ps on a ten-load AO21x1 net that this repair had passed), and at
# a 20% margin still up to 28% above on the scan enable's leaves (fourth
# top: 24 pins over 320 ps at SS, 21 of them scan enable pins at 321 to
# 329 ps).
# A second pass repairs the nets that the moved pairs lengthened.
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_unmodelled
  repair_design -max_wire_length 100 -slew_margin 30 -cap_margin 20
  global_route -start_incremental
  set moved [move_crossing_pairs]
  snap_to_rows
  detailed_placement
  global_route -end_incremental
  estimate_routed
  if {!$moved} {
    break
  }
}
# Setup is left to the skew and setup stages. Before the clock balance most
# violations are skew between the unbalanced trees, and every move here
# reroutes its nets with overflow iterations, which takes hours at this size.
read_mode func
set_propagated_clock [all_clocks]
check_placement -verbose
global_connect
estimate_routed
report_stage grt

write_db $::env(TOP_OUT)
