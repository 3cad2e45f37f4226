source flow/fec_top/load.tcl
source flow/fec_top/rows.tcl
source flow/fec_top/report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set partitions [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fec_part" ? $inst : [continue]}
}]]

proc clock_buffer {name master x y in_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out_net [odb::dbNet_create $block ${name}_out]
  $out_net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $out_net
}

# spine geometry from the partitions' clock pins
set columns [dict create]
foreach inst $partitions {
  lassign [[$inst findITerm clk] getAvgXY] - x y
  dict lappend columns $x $inst
}
set column_x [lsort -real [lmap x [dict keys $columns] {expr {$x / double($dbu)}}]]
set pin_y [lmap inst $partitions {lindex [[$inst findITerm clk] getAvgXY] 2}]
set spine_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0 / $dbu}]
set middle [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2.0}]
set half_left [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set half_right [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]

# Trunk: up the west channel from the clock pin to the spine and along it
# to the middle, where the partitions' branch and the top's own tree part.
set sinks [$port_net getITerms]
set west_x 4.0
set net $port_net
set index 0
foreach {x y} [list $west_x 2.0 $west_x 50.0 $west_x 100.0 $west_x $spine_y \
                 [expr {$middle / 3}] $spine_y [expr {2 * $middle / 3}] $spine_y $middle $spine_y] {
  set net [clock_buffer clk_trunk_$index BUFx16f_ASAP7_75t_L $x $y $net]
  incr index
}
set trunk_net $net

# Partition branch: a binary tree out to the four columns. Each column
# buffer feeds the south and the mirrored north partition, whose pins face
# each other across the spine.
set part_net [clock_buffer part_clk_root BUFx16f_ASAP7_75t_L $middle [expr {$spine_y + 2.0}] $trunk_net]
set left [clock_buffer part_clk_left BUFx16f_ASAP7_75t_L $half_left $spine_y $part_net]
set right [clock_buffer part_clk_right BUFx16f_ASAP7_75t_L $half_right $spine_y $part_net]
foreach x $column_x parent [list $left $left $right $right] {
  set column [clock_buffer part_clk_column_[lsearch $column_x $x] BUFx8_ASAP7_75t_L $x $spine_y $parent]
  foreach inst [dict get $columns [expr {int(round($x * $dbu))}]] {
    [$inst findITerm clk] connect $column
  }
}

# The top's registers, clock gates and the AXI clock mux take a second
# binary tree of the same shape, each on the column nearest to it, so that
# the tree builder starts from four points along the spine.
set top_net [clock_buffer clk_top_root BUFx16f_ASAP7_75t_L $middle [expr {$spine_y - 2.0}] $trunk_net]
set top_left [clock_buffer clk_top_left BUFx16f_ASAP7_75t_L $half_left [expr {$spine_y - 2.0}] $top_net]
set top_right [clock_buffer clk_top_right BUFx16f_ASAP7_75t_L $half_right [expr {$spine_y - 2.0}] $top_net]
set top_columns {}
foreach x $column_x parent [list $top_left $top_left $top_right $top_right] {
  lappend top_columns [clock_buffer clk_top_column_[lsearch $column_x $x] BUFx16f_ASAP7_75t_L $x [expr {$spine_y - 2.0}] $parent]
}
# The divider, its complement copy and the test input of the AXI clock mux
# take a branch of their own from the clock pin. The AXI tree below the mux
# is then delayed to meet the core registers, with which it shares
# synchronous paths, rather than starting behind a whole core tree.
set axil_pins {}
foreach iterm $sinks {
  set name [[$iterm getInst] getName]
  if {[string match {u_clk_rst.divider$*} $name] || [string match {u_clk_rst.axil_low$*} $name]
      || ($name eq "u_clk_rst.u_axil_mux.mux" && [[$iterm getMTerm] getName] eq "A1")} {
    lappend axil_pins $iterm
  }
}
if {[llength $axil_pins] != 3} {
  error "AXI clock branch: found [llength $axil_pins] of the divider, its copy and the mux input"
}
lassign [[[lindex $axil_pins 0] getInst] getLocation] axil_x axil_y
set axil_net [clock_buffer clk_axil_root BUFx8_ASAP7_75t_L \
  [expr {$axil_x / double($dbu)}] [expr {$axil_y / double($dbu)}] $port_net]
foreach iterm $axil_pins {
  $iterm connect $axil_net
}

foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] eq "fec_part" || $iterm in $axil_pins} { continue }
  lassign [$iterm getAvgXY] - x y
  set nearest 0
  foreach column_index {1 2 3} {
    if {abs($x / double($dbu) - [lindex $column_x $column_index]) < abs($x / double($dbu) - [lindex $column_x $nearest])} {
      set nearest $column_index
    }
  }
  $iterm connect [lindex $top_columns $nearest]
}

# Every clock net below it, through clock gates and the mux, is listed,
# since an unlisted net gets no tree.
set axil_mux_net [[[$block findInst u_clk_rst.u_axil_mux.mux] findITerm Y] getNet]
set clock_nets [concat [lmap net $top_columns {$net getName}] [list [$axil_mux_net getName]]]
set pending [concat $top_columns [list $axil_mux_net]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
    if {![string match ICG* $master] && [string first u_axil_mux [$inst getName]] < 0} { continue }
    foreach out [$inst getITerms] {
      if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL" && [[$out getNet] getName] ni $clock_nets} {
        lappend clock_nets [[$out getNet] getName]
        lappend pending [$out getNet]
      }
    }
  }
}
puts "clock nets for the tree builder: [llength $clock_nets]"

# The tree builder merges the partitions into one blockage that covers the
# spine, and pushes every buffer that falls inside it out to the die edge,
# over 100 um from its sinks. Without that, buffers stay at their sinks in
# the spine, and the legaliser moves them a few sites.
clock_tree_synthesis \
  -clk_nets [join $clock_nets " "] \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -no_obstruction_aware \
  -repair_clock_nets \
  -dont_use_dummy_load

# A leaf whose sinks lie on both sides of a partition crossed it unbuffered
# (first routed top: the AXI read control register in the spine on a leaf
# from the south channel, 532 ps of clock slew at TT).
repair_clock_nets -max_wire_length 100

# Delay at the root of the register tree, so that the top's registers meet
# the partitions' registers. A partition's own insertion is the midpoint of
# its view's clock tree paths.
proc view_insertion {lib} {
  set text [exec cat $lib]
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> late
  return [expr {($early + $late) / 2.0 * 1e-12}]
}
set part_insertion [view_insertion $::env(TOP_PART_LIB)]

proc partition_arrival {partitions} {
  sta::worst_slack_cmd max
  set sum 0
  foreach inst $partitions {
    set pin [get_pins [$inst getName]/clk]
    set vertex [lindex [$pin vertices] 0]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] clk ss]}]
  }
  return [expr {$sum / [llength $partitions]}]
}

proc register_arrival {clock} {
  lassign [::clock_arrival::measure $clock] - - means
  return [dict get $means ss]
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# Each delay stage goes between the trunk and the earlier side, the top's
# tree or the partitions' branch, until the two meet within half a stage.
set top_root [[$block findInst clk_top_root] findITerm A]
set part_root [[$block findInst part_clk_root] findITerm A]
set axil_root [[$block findInst clk_axil_root] findITerm A]
set top_side $trunk_net
set part_side $trunk_net
set axil_side $port_net
set stage 0
while {1} {
  estimate_parasitics -placement
  set partition [expr {[partition_arrival $partitions] + $part_insertion}]
  set registers [register_arrival clk]
  set axil [register_arrival axil_clk]
  puts [format "clock balance: partition registers %.1f ps, top registers %.1f ps, AXI registers %.1f ps, %d delay stages" \
    [expr {$partition * 1e12}] [expr {$registers * 1e12}] [expr {$axil * 1e12}] $stage]
  set later [tcl::mathfunc::max $partition $registers $axil]
  if {$later - [tcl::mathfunc::min $partition $registers $axil] < 12e-12 || $stage >= 40} {
    break
  }
  if {$registers < $later - 12e-12} {
    set top_side [clock_buffer clk_delay_$stage BUFx4_ASAP7_75t_L [expr {$middle - 4.0 - $stage}] [expr {$spine_y - 4.0}] $top_side]
    $top_root connect $top_side
  }
  if {$partition < $later - 12e-12} {
    set part_side [clock_buffer part_clk_delay_$stage BUFx4_ASAP7_75t_L [expr {$middle + 4.0 + $stage}] [expr {$spine_y + 4.0}] $part_side]
    $part_root connect $part_side
  }
  if {$axil < $later - 12e-12} {
    set axil_side [clock_buffer clk_axil_delay_$stage BUFx4_ASAP7_75t_L [expr {$axil_x / double($dbu) + 1.0 + $stage}] [expr {$axil_y / double($dbu) + 2.0}] $axil_side]
    $axil_root connect $axil_side
  }
  incr stage
}

# Buffers at the centroid of a far group can land over a partition, more
# than the default window away from the nearest row.
snap_to_rows
detailed_placement -max_displacement {2000 600}
estimate_parasitics -placement
report_stage cts_pre_repair

repair_design -max_wire_length 100
snap_to_rows
detailed_placement

# Setup is repaired in the functional mode, since scan_en left free is
# timed at speed across every scan flop, which no mode does. Hold waits for
# the extracted routing, in a session with the fast corner alone.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
snap_to_rows
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage cts

report_clock_skew -scenes ss > $::env(TOP_REPORTS)/cts_skew_ss.txt
report_clock_latency -scenes ss > $::env(TOP_REPORTS)/cts_latency_ss.txt

write_db $::env(TOP_OUT)
