set ::clock_tree_built 1
source flow/fec_top/load.tcl
source flow/fec_top/trunk.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# The trunk's rule keeps double spacing on M6 and M7 only. On M4 and M5 it
# met the single-width vias and jogs, and M5 allows rectangles only (third
# top: 30 RectOnly and 8 spacing markers left after six iterations,
# without progress, with double width there).
set ndr [$block findNonDefaultRule trunk_spaced]
foreach name {M4 M5} {
  set layer [[ord::get_db_tech] findLayer $name]
  set rule [$ndr getLayerRule $layer]
  $rule setWidth [$layer getWidth]
  $rule setSpacing [$layer getSpacing]
}

# The trunk's long nets follow guides of their own on M6 and M7.
trunk_guides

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
