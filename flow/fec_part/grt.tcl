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

# repair on the routed parasitics. Sign-off's extraction read up to 36%
# more slew than this estimate on a 69-load net in u_xi_in (run 9: 348 ps
# against the 320 ps limit on 27 pins, 256 ps here; run 4: 18% on a
# 99-load net in u_col_syn), so slew is repaired with a 35% margin.
repair_design -slew_margin 35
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
