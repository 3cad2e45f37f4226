set ::clock_tree_built 1
source flow/fec_top/load.tcl
source flow/fec_top/trunk.tcl
source flow/fec_top/rows.tcl
source flow/fec_top/report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Repeater pairs that join the south or north channel to the spine across
# a partition move into the nearest channel between partitions. Global
# routing finds no vertical capacity over a partition, and routing the
# pairs that placement left straight across P0 (the AXI read word into the
# spine) overflowed on every iteration.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fec_part"} {
    lappend rows [$inst getBBox]
  }
}
set gaps [lsort -real [lmap box $rows {ord::dbu_to_microns [$box xMin]}]]
set ends [lsort -real [lmap box $rows {ord::dbu_to_microns [$box xMax]}]]
set channel_x [list [expr {[lindex $gaps 0] / 2}]]
foreach start [lrange [lsort -unique -real $gaps] 1 end] end [lrange [lsort -unique -real $ends] 0 end-1] {
  lappend channel_x [expr {($start + $end) / 2}]
}
lappend channel_x [expr {([ord::dbu_to_microns [[$block getDieArea] xMax]] + [lindex $ends end]) / 2}]
set spine_bottom [tcl::mathfunc::min {*}[lmap box $rows {expr {[$box yMax] < [[$block getDieArea] yMax] / 2 ? [$box yMax] : 1e12}}]]
set spine_top [tcl::mathfunc::max {*}[lmap box $rows {expr {[$box yMin] > [[$block getDieArea] yMax] / 2 ? [$box yMin] : -1}}]]
proc region {y spine_bottom spine_top} {
  expr {$y < $spine_bottom ? "south" : ($y > $spine_top ? "north" : "spine")}
}
proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {[string match BUF* [$master getName]] && ![$inst isDoNotTouch]}
}
set moved 0
set left {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
    continue
  }
  lassign [$net getITerms] first second
  lassign [$first getAvgXY] - x1 y1
  lassign [$second getAvgXY] - x2 y2
  if {[region $y1 $spine_bottom $spine_top] eq [region $y2 $spine_bottom $spine_top]} {
    continue
  }
  set over 0
  foreach box $rows {
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] < min($x1, $x2) && [$box xMax] > max($x1, $x2)} {
      set over 1
    }
  }
  if {!$over} {
    continue
  }
  set a [$first getInst]
  set b [$second getInst]
  if {![is_repeater $a] || ![is_repeater $b]} {
    lappend left [$net getName]
    continue
  }
  set middle [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]]
  set nearest [lindex $channel_x 0]
  foreach x $channel_x {
    if {abs($x - $middle) < abs($nearest - $middle)} {
      set nearest $x
    }
  }
  foreach inst [list $a $b] {
    lassign [$inst getLocation] - y
    $inst setLocation [ord::microns_to_dbu [expr {$nearest - 0.5}]] $y
  }
  incr moved
}
puts "repeater pairs moved off the partitions: $moved; crossing nets without a repeater pair: [llength $left] $left"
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
estimate_unmodelled
repair_design -max_wire_length 100 -slew_margin 30 -cap_margin 20
global_route -start_incremental
snap_to_rows
detailed_placement
global_route -end_incremental
estimate_routed
# setup in the functional mode, as at the clock tree
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_routed
repair_timing -setup -setup_margin 5 -repair_tns 100
estimate_unmodelled
global_route -start_incremental
snap_to_rows
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(TOP_REPORTS)/grt_congestion_repair.rpt
check_placement -verbose
global_connect
estimate_routed
report_stage grt

write_db $::env(TOP_OUT)
