set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/report.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# global route
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(PART_REPORTS)/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage grt_pre_repair

# repair on the routed parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
# The extracted routing moved fast-corner hold by up to 36 ps from this
# estimate in the first routed run, on scan paths between gated branches,
# so hold gets a wider margin here than at the clock tree.
repair_timing -hold -hold_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(PART_REPORTS)/grt_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage grt

write_db $::env(PART_OUT)
