set ::clock_tree_built 1
source flow/fec_top/load.tcl
source flow/fec_top/rows.tcl
source flow/fec_top/report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold on the routed layout. The hold stage repairs on global routes, and the
# second routed top still missed hold by up to 108 ps at sign-off (a reset
# port into its synchronizer in shift, crossbar queues in func). This round
# reads the extracted wires of the routed layout at the fast corner alone,
# in each mode, and routes only the nets that its buffers split.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

global_route -start_incremental
foreach mode {shift func capture} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts [format "eco %s: hold %.1f ps before" $mode [expr {[sta::worst_slack_cmd min] * 1e12}]]
  repair_timing -hold -hold_margin 4 -max_buffer_percent 5
}

# only the new cells move
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $added] hold buffers"
if {![llength $added]} {
  global_route -end_incremental
  report_stage eco
  write_db $::env(TOP_OUT)
  exit
}
snap_to_rows
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# the nets that the new buffers split lose their wires and are routed again
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
global_connect
check_placement -verbose

detailed_route \
  -output_drc $::env(TOP_REPORTS)/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_route_violations $violations"
if {![design_is_routed]} {
  error "unrouted nets remain"
}

foreach mode {shift func capture} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts [format "eco %s: hold %.1f ps after" $mode [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
report_stage eco

write_db $::env(TOP_OUT)
