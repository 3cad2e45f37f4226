set ::clock_tree_built 1
source flow/fec_top/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# detailed route
detailed_route \
  -output_drc $::env(TOP_REPORTS)/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "route_violations $violations"
check_antennas -report_file $::env(TOP_REPORTS)/route_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $::env(TOP_OUT)
