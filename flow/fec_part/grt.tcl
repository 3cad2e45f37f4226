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

# repair on the routed parasitics. Extraction read up to 18% more slew
# than this estimate on a 99-load net in u_col_syn (run 4: 379 ps against
# the 320 ps limit on 76 pins), so slew is repaired with a 20% margin.
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
# Sign-off read hold at +1.4 ps after a 6 ps margin here (run 1) and at
# +18.4 ps after 25 ps (run 2), where the extra hold buffers on the ing_row
# inputs cost 13.5 ps of setup. Hold inside the partition reads 4 to 6 ps
# worse in flat timing than alone, so 12 ps leaves that in the block.
repair_timing -hold -hold_margin 12
# setup again, now with the hold buffers in place
repair_timing -setup -setup_margin 5 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(PART_REPORTS)/grt_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage grt

write_db $::env(PART_OUT)
