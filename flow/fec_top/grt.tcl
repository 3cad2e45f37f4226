set ::clock_tree_built 1
source flow/fec_top/load.tcl
source flow/fec_top/rows.tcl
source flow/fec_top/report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(TOP_REPORTS)/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage grt_pre_repair

# repair on the routed parasitics
repair_design -max_wire_length 100
global_route -start_incremental
snap_to_rows
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# setup in the functional mode, as at the clock tree
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
global_route -start_incremental
snap_to_rows
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(TOP_REPORTS)/grt_congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage grt

write_db $::env(TOP_OUT)
