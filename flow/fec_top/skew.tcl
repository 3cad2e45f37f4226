set ::clock_tree_built 1
source flow/fec_top/load.tcl
source flow/fec_top/trunk.tcl
source flow/fec_top/report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# The clock tree stage balances the AXI registers against the core ones on
# placement estimates with the M5 wire RC, which makes the core trunk slower
# than it routes. On the global routes the AXI tree came out late (third
# top: AXI registers 596 ps and the top's core registers 448 ps at SS, and
# setup -95 ps from the AXI read word into the core). Delay stages between
# the AXI clock mux and its branches are taken out again, at SS, until the
# AXI registers meet the core ones. The delay stages are LVT and the trunk
# SLVT, so the two differ by only 13 ps at FF and hold is left to repair.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -allow_congestion

read_mode func
set_propagated_clock [all_clocks]

# The same holds for the top's registers against the partitions. The tree
# stage's balance on placement estimates can leave delay stages on both
# sides (eighth top run: a 53 ps stage in front of the partitions' roots
# and a 43 ps one in front of the top's register tree, so the partition
# pins arrived at 346 to 362 ps at SS instead of about 300 ps). Every such
# stage comes out here, and the balance on the global routes adds BUFx4
# stages again on the earlier side, one at a time, while each brings the
# two sides closer.
source flow/fec_top/rows.tcl
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fec_part" ? $inst : [continue]}
}]
set part_insertion [view_insertion $::env(TOP_PART_LIB)]
set top_root [[$block findInst clk_top_root] findITerm A]
proc insert_delay_stage {iterm name {others {}}} {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  set in_net [$iterm getNet]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set out_net [odb::dbNet_create $block ${name}_out]
  $out_net setSigType CLOCK
  [$stage findITerm A] connect $in_net
  [$stage findITerm Y] connect $out_net
  foreach load [concat [list $iterm] $others] {
    $load connect $out_net
  }
  $stage setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
  $stage setPlacementStatus PLACED
}

# the stage's loads move to its input net
proc remove_delay_stage {stage} {
  set in_net [[$stage findITerm A] getNet]
  set out_net [[$stage findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $stage} {
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $out_net
}

# The top's register clock pins by the root net of their subtree, from the
# tree builder's buffer names (clkbuf_3_5__f_ROOT, clkbuf_leaf_12_ROOT).
proc subtree_arrivals {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set found {}
  dict for {pin corners} [dict get $all clk] {
    set net [get_nets -of_objects $pin]
    set root [get_full_name $net]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      regsub {^clkbuf_(leaf_)?([0-9]+_)+(_f_)?} [get_full_name [get_cells -of_objects $driver]] "" root
    }
    dict lappend found $root [dict get $corners ss]
  }
  return $found
}

# Each column's ungated registers form a subtree of their own, which came
# out up to 100 ps ahead of the gated ones once routed (third top: columns
# 2 and 3 at 441 and 410 ps, the rest 495 to 513 ps at SS). An early
# subtree takes delay stages at its root until it meets the mean of all the
# top's registers.
for {set round 0} {$round < 8} {incr round} {
  estimate_routed
  set groups [subtree_arrivals]
  set total 0.0
  set count 0
  dict for {root times} $groups {
    foreach time $times {
      set total [expr {$total + $time}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set early {}
  dict for {root times} $groups {
    if {![string match clk_top_column_*_out_regs $root]} { continue }
    set sum 0.0
    foreach time $times {
      set sum [expr {$sum + $time}]
    }
    set subtree [expr {$sum / [llength $times]}]
    puts [format "register subtree %s: %d registers at %.1f ps, all registers %.1f ps" \
      $root [llength $times] [expr {$subtree * 1e12}] [expr {$mean * 1e12}]]
    if {$subtree < $mean - 12e-12} {
      lappend early $root
    }
  }
  if {![llength $early]} {
    break
  }
  estimate_unmodelled
  global_route -start_incremental
  foreach root $early {
    set driver [[$block findNet $root] getFirstOutput]
    insert_delay_stage [[$driver getInst] findITerm A] clk_delay_subtree_${round}_[lsearch $early $root]
  }
  snap_to_rows
  detailed_placement
  global_route -end_incremental -allow_congestion
}

set trunk_nets [list clk_trunk_0_out clk_trunk_1_out clk_trunk_2_out part_clk_root_w_out part_clk_root_e_out part_clk_left_out part_clk_right_out]
foreach name $trunk_nets {
  [$block findNet $name] setDoNotTouch 0
  [[[$block findNet $name] getFirstOutput] getInst] setDoNotTouch 0
}
set part_roots [list [[$block findInst part_clk_root_w] findITerm A] [[$block findInst part_clk_root_e] findITerm A]]
set tree_stages [lmap inst [$block getInsts] {
  expr {[regexp {^(part_)?clk_delay_[0-9]+$} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $tree_stages]} {
  estimate_unmodelled
  global_route -start_incremental
  foreach stage $tree_stages {
    remove_delay_stage $stage
  }
  global_route -end_incremental -allow_congestion
}
set added {}
set last_gap {}
while {1} {
  estimate_routed
  set partition [expr {[partition_arrival $partitions] + $part_insertion}]
  set registers [register_arrival clk]
  set gap [expr {$registers - $partition}]
  puts [format "core balance: partition registers %.1f ps, top registers %.1f ps, stages %s" \
    [expr {$partition * 1e12}] [expr {$registers * 1e12}] [expr {[llength $added] ? [join $added {, }] : "none"}]]

  # a stage that overshot comes out again
  if {$last_gap ne "" && abs($gap) >= abs($last_gap)} {
    estimate_unmodelled
    global_route -start_incremental
    remove_delay_stage [$block findInst [lindex $added end]]
    puts "core balance: [lindex $added end] taken out again"
    set added [lrange $added 0 end-1]
    snap_to_rows
    detailed_placement
    global_route -end_incremental -allow_congestion
    break
  }
  if {abs($gap) < 12e-12 || [llength $added] >= 12} {
    break
  }
  set last_gap $gap

  estimate_unmodelled
  global_route -start_incremental
  if {$gap < 0} {
    set name clk_delay_skew_[llength $added]
    insert_delay_stage $top_root $name
  } else {
    set name part_clk_delay_skew_[llength $added]
    insert_delay_stage [lindex $part_roots 0] $name [lrange $part_roots 1 end]
  }
  lappend added $name
  snap_to_rows
  detailed_placement
  global_route -end_incremental -allow_congestion
}
foreach name $trunk_nets {
  [$block findNet $name] setDoNotTouch 1
  [[[$block findNet $name] getFirstOutput] getInst] setDoNotTouch 1
}

set stages [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match clk_axil_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
while {1} {
  estimate_routed
  set core [dict get [lindex [::clock_arrival::measure clk] 2] ss]
  set axil [dict get [lindex [::clock_arrival::measure axil_clk] 2] ss]
  puts [format "AXI balance: core registers %.1f ps, AXI registers %.1f ps, %d delay stages" \
    [expr {$core * 1e12}] [expr {$axil * 1e12}] [llength $stages]]
  if {$axil < $core + 12e-12 || ![llength $stages]} {
    break
  }

  # the last stage's loads move to its input net
  estimate_unmodelled
  global_route -start_incremental
  remove_delay_stage [$block findInst [lindex $stages end]]
  set stages [lrange $stages 0 end-1]
  global_route -end_incremental -allow_congestion
}

# Registers that the tree builder left well ahead of the rest take delay
# stages in front of their clock net's driver, one a round, while every
# register on that net is clocked more than 80 ps before the 99th
# percentile of the top's registers. The percentile stands in for the
# latest register, since the clock stop register and its count, on a leaf
# of their own, read about 30 ps later on the global routes than routed. Sixth
# top run: the tree builder hung u_sched.tap_col[8], the last register of
# scan chain 1 at the south edge, on a clone of the column-0 driver,
# clocked at 391 ps at SS against 467 to 564 ps for every other core
# register, so the domain's skew read 173 ps flat and its scan_out port
# missed output hold.
set axil_pins [lmap pin [all_registers -clock axil_clk -clock_pins] {get_full_name $pin}]
for {set round 0} {$round < 6} {incr round} {
  estimate_routed
  set arrivals {}
  set net_latest {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    # the divider is a node of the AXI tree, early by design
    if {$name in $axil_pins || [string match {u_clk_rst.divider$*} $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $net_latest $net] || [dict get $net_latest $net] < $arrival} {
      dict set net_latest $net $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set reference [lindex $arrivals [expr {int([llength $arrivals] * 0.99)}]]
  set early {}
  dict for {net arrival} $net_latest {
    if {$arrival < $reference - 80.0} {
      lappend early $net
      puts [format "early clock net %s: %.1f ps, 99th percentile %.1f ps" [$net getName] $arrival $reference]
    }
  }
  if {![llength $early]} {
    break
  }
  estimate_unmodelled
  global_route -start_incremental
  foreach net $early {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    insert_delay_stage $input clk_delay_early_${round}_[lsearch $early $net]
  }
  snap_to_rows
  detailed_placement
  global_route -end_incremental -allow_congestion
}

report_stage skew

write_db $::env(TOP_OUT)
