source flow/fec_top/load.tcl
source flow/fec_top/rows.tcl
source flow/fec_top/report.tcl
source flow/fec_top/trunk.tcl
source flow/fec_top/sinks.tcl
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
lassign [[[$block findBTerm clk] getBBox] xMin] port_x
set port_x [expr {$port_x / double($dbu)}]

# Trunk: five stages of BUFx24 in SLVT, each about 150 um of wire on M6 or
# M7 at double spacing, which the specification's clocking
# section derives from the layers' RC at SS. Up the west channel, along the
# spine to its middle, out to the quarter points, and from there straight
# to the two columns' partition pins on each side, so that every partition
# pin sits 690 um of wire and five stages from the clock pin.
set trunk_cell BUFx24_ASAP7_75t_SL
set sinks [$port_net getITerms]
set west_x 4.0
set trunk_names {}
# The first stage sits 6 um up the west channel, out of the corner where
# the clk pin, the divider and the AXI clock mux meet. In the fifth top run
# its net, with the driver at 1 um, left its M7 guide for 137 um of M3;
# the cause was not found, and a probe of the trunk alone, without the
# port net and the cells around it, routed the same net on M7.
set net [clock_buffer clk_trunk_0 $trunk_cell $port_x 6.0 $port_net]
set net [clock_buffer clk_trunk_1 $trunk_cell $west_x $spine_y $net]
set net [clock_buffer clk_trunk_2 $trunk_cell $half_left [expr {$spine_y + 1.0}] $net]
set trunk_net $net
# The partitions' branch has a root driver per side, each with one net of
# two pins to its quarter-point buffer on the same row. With one root net
# to both quarter points (fifth top run), detailed routing built a chain
# from the root through the west quarter point to the east one, even with
# a guide per branch (probe of the trunk alone), and the east partitions'
# pins arrived about 80 ps after the west ones. No trunk net spans more
# than 150 um from its driver, the tree builder's limit for a net that it
# may not buffer (RSZ-3006).
set part_west [clock_buffer part_clk_root_w $trunk_cell [expr {$middle - 2.5}] [expr {$spine_y + 1.0}] $trunk_net]
set part_east [clock_buffer part_clk_root_e $trunk_cell $middle [expr {$spine_y + 1.0}] $trunk_net]
set left [clock_buffer part_clk_left $trunk_cell [expr {$half_left + 2.5}] [expr {$spine_y + 1.0}] $part_west]
set right [clock_buffer part_clk_right $trunk_cell $half_right [expr {$spine_y + 1.0}] $part_east]
foreach x $column_x parent [list $left $left $right $right] {
  foreach inst [dict get $columns [expr {int(round($x * $dbu))}]] {
    [$inst findITerm clk] connect $parent
  }
}
set trunk_nets [list clk_trunk_0_out clk_trunk_1_out clk_trunk_2_out part_clk_root_w_out part_clk_root_e_out part_clk_left_out part_clk_right_out]

# The top's registers, clock gates and the AXI clock mux take a second
# binary tree of the same shape, each on the column nearest to it, so that
# the tree builder starts from four points along the spine. This tree and
# the leaves below it are SLVT, so that the top's registers come out ahead
# of the partitions' and take the delay stages, not the partitions.
set top_net [clock_buffer clk_top_root BUFx16f_ASAP7_75t_SL $middle [expr {$spine_y - 2.0}] $trunk_net]
set top_left [clock_buffer clk_top_left BUFx16f_ASAP7_75t_SL $half_left [expr {$spine_y - 2.0}] $top_net]
set top_right [clock_buffer clk_top_right BUFx16f_ASAP7_75t_SL $half_right [expr {$spine_y - 2.0}] $top_net]
set top_columns {}
foreach x $column_x parent [list $top_left $top_left $top_right $top_right] {
  lappend top_columns [clock_buffer clk_top_column_[lsearch $column_x $x] BUFx16f_ASAP7_75t_SL $x [expr {$spine_y - 2.0}] $parent]
}
# The divider and the test input of the AXI clock mux take a branch of
# their own from the clock pin. The AXI tree below the mux is then delayed
# to meet the core registers, with which it shares synchronous paths, rather
# than starting behind a whole core tree. The divider's complement copy is
# data to core registers and stays on the core tree.
set axil_pins {}
foreach iterm $sinks {
  set name [[$iterm getInst] getName]
  if {[string match {u_clk_rst.divider$*} $name]
      || ($name eq "u_clk_rst.u_axil_mux.mux" && [[$iterm getMTerm] getName] eq "A1")} {
    lappend axil_pins $iterm
  }
}
if {[llength $axil_pins] != 2} {
  error "AXI clock branch: found [llength $axil_pins] of the divider and the mux input"
}

# The clock stop register and its edge count sit beside the divider at the
# clk port, far below the spine. They leave the tree for the build and are
# hung on it afterwards (third top: 273 ps of clock slew at TT on a column
# leaf's long wire down the west channel).
set stop_pins {}
foreach iterm $sinks {
  set name [[$iterm getInst] getName]
  if {([string match {u_clk_rst.clock_stop$*} $name] || [string match {u_clk_rst.reset_edges*} $name])
      && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend stop_pins $iterm
  }
}
if {[llength $stop_pins] != 3} {
  error "found [llength $stop_pins] clock pins of the clock stop register and its count on the clk port net"
}
foreach iterm $stop_pins {
  $iterm disconnect
}

foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] eq "fec_part" || $iterm in $axil_pins || $iterm in $stop_pins} { continue }
  lassign [$iterm getAvgXY] - x y
  set nearest 0
  foreach column_index {1 2 3} {
    if {abs($x / double($dbu) - [lindex $column_x $column_index]) < abs($x / double($dbu) - [lindex $column_x $nearest])} {
      set nearest $column_index
    }
  }
  $iterm connect [lindex $top_columns $nearest]
}

# AXI branches by region. The AXI registers lie in the south channel under
# P0 and, for the read data, in the spine. Each region takes a branch of its
# own from the mux, the spine's up the west channel, so that no AXI clock net
# spans P0 (second routed top: one leaf ran from the south channel to the
# spine over P0 with 609 ps of slew).
lassign [[[$block findInst u_part0] getBBox] yMax] spine_bottom
lassign [[[$block findInst u_part4] getBBox] yMin] spine_top
set axil_mux [$block findInst u_clk_rst.u_axil_mux.mux]
set axil_mux_net [[$axil_mux findITerm Y] getNet]
lassign [$axil_mux getLocation] mux_x mux_y
set mux_y [expr {$mux_y / double($dbu)}]
proc in_spine {inst spine_bottom spine_top} {
  lassign [$inst getLocation] - y
  expr {$y > $spine_bottom && $y < $spine_top}
}

# An AXI clock gate whose registers lie in the other region moves to them,
# and one with registers in both regions is cloned, so that each region's
# gate clocks only that region's registers.
foreach iterm [$axil_mux_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} { continue }
  set gated [[$gate findITerm GCLK] getNet]
  set sides {0 {} 1 {}}
  foreach sink [$gated getITerms] {
    if {[$sink getInst] eq $gate} { continue }
    dict lappend sides [in_spine [$sink getInst] $spine_bottom $spine_top] $sink
  }
  set here [in_spine $gate $spine_bottom $spine_top]
  set there [expr {!$here}]
  if {[llength [dict get $sides $there]] == 0} { continue }
  if {[llength [dict get $sides $here]] == 0} {
    set target $gate
  } else {
    set target [odb::dbInst_create $block [$gate getMaster] [$gate getName]_[expr {$there ? "spine" : "south"}]]
    foreach pin {CLK ENA SE} {
      [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_[expr {$there ? "spine" : "south"}]]
    $net setSigType CLOCK
    [$target findITerm GCLK] connect $net
    foreach sink [dict get $sides $there] {
      $sink connect $net
    }
    $target setPlacementStatus PLACED
  }
  set x_sum 0
  set y_sum 0
  foreach sink [dict get $sides $there] {
    lassign [[$sink getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength [dict get $sides $there]]
  $target setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  puts "AXI clock gate [$target getName]: $count registers in the [expr {$there ? "spine" : "south"}]"
}

set axil_regions {south {} spine {}}
foreach iterm [$axil_mux_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $axil_mux} { continue }
  set master [$inst getMaster]
  if {![$master isSequential] && ![string match ICG* [$master getName]]} { continue }
  lassign [$inst getLocation] - y
  set region [expr {$y > $spine_bottom && $y < $spine_top ? "spine" : "south"}]
  dict lappend axil_regions $region $iterm
}
set axil_branches {}
set axil_feeds {}
foreach region {south spine} {
  set members [dict get $axil_regions $region]
  if {[llength $members] == 0} { continue }
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $members {
    lassign [$iterm getAvgXY] - x y
    set x_sum [expr {$x_sum + $x / double($dbu)}]
    set y_sum [expr {$y_sum + $y / double($dbu)}]
  }
  set x [expr {$x_sum / [llength $members]}]
  set y [expr {$y_sum / [llength $members]}]
  if {$region eq "spine"} {
    set feed [clock_buffer clk_axil_lift BUFx12f_ASAP7_75t_L $west_x [expr {($mux_y + $spine_y) / 2}] $axil_mux_net]
    set branch [clock_buffer clk_axil_spine BUFx12f_ASAP7_75t_L $west_x [expr {$spine_y - 4.0}] $feed]
    dict set axil_feeds spine [[$block findInst clk_axil_lift] findITerm A]
  } else {
    set branch [clock_buffer clk_axil_south BUFx12f_ASAP7_75t_L $x $y $axil_mux_net]
    dict set axil_feeds south [[$block findInst clk_axil_south] findITerm A]
  }
  foreach iterm $members {
    $iterm connect $branch
  }
  dict set axil_branches $region $branch
  puts [format "AXI branch %s: %d sinks about %.1f %.1f um" $region [llength $members] $x $y]
}

# Every clock net below it, through clock gates and the mux, is listed,
# since an unlisted net gets no tree.
set clock_nets [lmap net [concat $top_columns [dict values $axil_branches]] {$net getName}]
set pending [concat $top_columns [dict values $axil_branches]]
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

# The trunk keeps its stages: no repair buffer or resize on it. Its nets
# along the west channel and the spine's middle take double spacing at the
# default width, and so does the root net of the top's register tree, so
# that the two trees that the balance matches are routed alike. Double
# width is not legal on M6 and M7: their width table allows 0.032 and
# 0.160 um, and sign-off's deck marks M6 pieces of an even multiple of the
# minimum width (fifth top run: 4 M6.W.3 markers on the trunk's short
# stubs and jogs). The nets into the partitions' clock pins keep the
# default rule: among the pins at the partition edge, double spacing
# overflowed global routing (third top's first global route, every
# overflow at the four clock pins' gcells).
create_ndr -name trunk_spaced -width {M4:M7 *1} -spacing {M4:M7 *2}
foreach name $trunk_nets {
  if {$name ni {part_clk_left_out part_clk_right_out}} {
    assign_ndr -ndr trunk_spaced -net $name
  }
  [$block findNet $name] setDoNotTouch 1
  [[[$block findNet $name] getFirstOutput] getInst] setDoNotTouch 1
}
assign_ndr -ndr trunk_spaced -net clk_top_root_out

# The tree builder merges the partitions into one blockage that covers the
# spine, and pushes every buffer that falls inside it out to the die edge,
# over 100 um from its sinks. Without that, buffers stay at their sinks in
# the spine, and the legaliser moves them a few sites.
clock_tree_synthesis \
  -clk_nets [join $clock_nets " "] \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -no_obstruction_aware \
  -repair_clock_nets \
  -dont_use_dummy_load

# The clock stop register and its count take a leaf of their own, fed like
# the column-0 leaf buffer nearest to them, with a repeater halfway up the
# west channel, so that they are clocked about as late as the registers that
# feed them.
set column_leaves {}
foreach iterm [[lindex $top_columns 0] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match clkbuf* [$inst getName]]} {
    lappend column_leaves $inst
  }
}
set pending $column_leaves
set leaf {}
set leaf_distance 1e18
lassign [[[lindex $stop_pins 0] getInst] getLocation] stop_x stop_y
while {[llength $pending]} {
  set pending [lassign $pending inst]
  set below 0
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal] && [string match clkbuf* [[$load getInst] getName]]} {
        lappend pending [$load getInst]
        set below 1
      }
    }
  }
  lassign [$inst getLocation] x y
  if {!$below && abs($x - $stop_x) + abs($y - $stop_y) < $leaf_distance} {
    set leaf $inst
    set leaf_distance [expr {abs($x - $stop_x) + abs($y - $stop_y)}]
  }
}
if {$leaf eq ""} {
  error "no leaf buffer below [[lindex $top_columns 0] getName] for the clock stop register"
}
set leaf_in [[$leaf findITerm A] getNet]
set stop_x [expr {$stop_x / double($dbu)}]
set stop_y [expr {$stop_y / double($dbu)}]
set stop_net [clock_buffer clk_stop_repeater BUFx8_ASAP7_75t_SL $west_x [expr {($stop_y + $spine_y) / 2}] $leaf_in]
set stop_net [clock_buffer clk_stop_leaf [[$leaf getMaster] getName] [expr {$stop_x + 2.0}] [expr {$stop_y + 0.3}] $stop_net]
foreach iterm $stop_pins {
  $iterm connect $stop_net
}
puts [format "clock stop register and count on a leaf fed like %s, %.1f um away" [$leaf getName] [expr {$leaf_distance / double($dbu)}]]

# Leaves for stray sinks
# The tree builder gives a sink that forms a cluster of its own no leaf
# buffer and wires it to a branch net, however far away (top run 14:
# u_sched.tap_nz[35] 83 um from clkbuf_2_1_0_clk_top_column_0_out_regs,
# 90.5 ps at TT). Every sink on a net that also drives clock buffers, and
# every sink over 45 um from its driver, therefore takes a BUFx4 at the sink,
# shared by sinks of that net within 15 um. The divider on the clk port net
# is left there.
# On a branch net the new buffer is fed from that net, a leaf beside the
# tree's own. A far sink on a leaf net keeps its leaf's depth too: its
# buffer is fed from the net in front of the leaf's driver, where that
# driver is a buffer and keeps other sinks. Fed from the leaf net itself, the
# buffer was one stage more (top run 15: u_egress.g_entry[0].row[2] and
# g_entry[1].row[2], 47 um from their leaf, were clocked 69.9 ps after the
# port registers' mean at SS, against the 44.45 ps limit).
set strays {}
set shared_nets {}
foreach sink [clock_sinks] {
  lassign $sink iterm distance shared
  if {[[$iterm getNet] getFirstOutput] eq "NULL"} { continue }
  if {$shared || $distance > 45.0} {
    dict lappend strays [[$iterm getNet] getName] $iterm
    dict set shared_nets [[$iterm getNet] getName] $shared
  }
}
dict for {name iterms} $strays {
  set net [$block findNet $name]
  set leaf_driver [[$net getFirstOutput] getInst]
  set sinks_on_net [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set parent NULL
  if {![dict get $shared_nets $name] && [llength $iterms] < $sinks_on_net
      && [regexp {^BUF} [[$leaf_driver getMaster] getName]] && [$leaf_driver findITerm A] ne "NULL"} {
    set parent [[$leaf_driver findITerm A] getNet]
  }
  while {[llength $iterms]} {
    set iterms [lassign $iterms first]
    lassign [$first getAvgXY] - first_x first_y
    set group [list $first]
    set others {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      if {(abs($x - $first_x) + abs($y - $first_y)) / double($dbu) < 15.0} {
        lappend group $iterm
      } else {
        lappend others $iterm
      }
    }
    set iterms $others
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $group {
      lassign [$iterm getAvgXY] - x y
      set x_sum [expr {$x_sum + $x / double($dbu)}]
      set y_sum [expr {$y_sum + $y / double($dbu)}]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL \
      -load_pins [lmap iterm $group {sta::find_pin [$iterm getName]}] \
      -location [list [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]] \
      -buffer_name clk_stray_leaf -net_name clk_stray_leaf_net
    [$first getNet] setSigType CLOCK
    set buffer [[[$first getNet] getFirstOutput] getInst]
    if {$parent ne "NULL"} {
      # odb connects nothing to a dont-touch net
      set kept [$parent isDoNotTouch]
      $parent setDoNotTouch 0
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $parent
      $parent setDoNotTouch $kept
      puts "stray clock sinks on $name behind [$buffer getName], fed from [$parent getName] beside [$leaf_driver getName]: [join [lmap iterm $group {$iterm getName}] { }]"
    } else {
      puts "stray clock sinks on $name behind [$buffer getName]: [join [lmap iterm $group {$iterm getName}] { }]"
    }
  }
}

# The crossbar's head registers are clocked one BUFx4 stage (about 24 ps
# at SS) behind their clock gates. Their data come from the partitions'
# xo_ outputs up to 430 um along the spine, through the partition's own
# clock tree and output register, and in the fourth top run sign-off read
# -29.9 ps at SS into them, all on the far reach, where setup repair on the
# global routes had already stopped at -29.9 ps. Their outputs into the
# partitions' xi_ inputs kept 372 ps at SS, so the late clock takes its time
# from there. A second stage would bring them 32 ps past the partitions'
# latest registers on this stage's estimate (heads 568 to 595 ps, partition
# registers up to about 563 ps), and the domain's skew, which the
# partition's own registers already spread over 81 ps, over 100 ps. Hold
# into them (scan inputs in shift) is repaired as usual.
set heads 0
foreach gate [$block getInsts] {
  if {![regexp {^u_xbar\.g_dest\\?\[[0-9]+\\?\]\.u_head_gate\.gate$} [$gate getName]]} { continue }
  set gclk [$gate findITerm GCLK]
  set out_net [$gclk getNet]
  lassign [$gate getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set name [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
  $gclk disconnect
  set net [odb::dbNet_create $block ${name}_skew_in]
  $net setSigType CLOCK
  $gclk connect $net
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_skew_0]
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $out_net
  $stage setLocation [ord::microns_to_dbu [expr {$x + 1.0}]] [ord::microns_to_dbu $y]
  $stage setPlacementStatus PLACED
  incr heads
}
if {$heads != 8} {
  error "crossbar head clock gates: found $heads of 8"
}

# Delay at the root of the register tree, so that the top's registers meet
# the partitions' registers. A partition's own insertion is the midpoint of
# its view's clock tree paths.
set part_insertion [view_insertion $::env(TOP_PART_LIB)]

set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
# Each delay stage goes between the trunk and the earlier side, the top's
# tree or the partitions' branch, until the two meet within half a stage.
set top_root [[$block findInst clk_top_root] findITerm A]
set part_roots [list [[$block findInst part_clk_root_w] findITerm A] [[$block findInst part_clk_root_e] findITerm A]]
set top_side $trunk_net
set part_side $trunk_net
set axil_side $axil_mux_net
lassign [list [expr {$mux_x / double($dbu)}] $mux_y] axil_x axil_y
foreach name $trunk_nets {
  [$block findNet $name] setDoNotTouch 0
  [[[$block findNet $name] getFirstOutput] getInst] setDoNotTouch 0
}
set stage 0
while {1} {
  estimate_parasitics -placement
  trunk_parasitics
  set partition [expr {[partition_arrival $partitions] + $part_insertion}]
  set registers [register_arrival clk]
  set axil [register_arrival axil_clk]
  puts [format "clock balance: partition registers %.1f ps, top registers %.1f ps, AXI registers %.1f ps, %d delay stages" \
    [expr {$partition * 1e12}] [expr {$registers * 1e12}] [expr {$axil * 1e12}] $stage]
  # The AXI tree reaches the spine from the southwest corner, so it can be
  # the latest; then it is left as it is rather than delaying the core
  # registers and the partitions behind it.
  set later [tcl::mathfunc::max $partition $registers]
  set core [expr {($partition + $registers) / 2}]
  if {($later - [tcl::mathfunc::min $partition $registers] < 12e-12 && $axil > $core - 12e-12) || $stage >= 40} {
    break
  }
  if {$registers < $later - 12e-12} {
    set top_side [clock_buffer clk_delay_$stage BUFx4_ASAP7_75t_L [expr {$middle - 4.0 - $stage}] [expr {$spine_y - 4.0}] $top_side]
    $top_root connect $top_side
  }
  if {$partition < $later - 12e-12} {
    set part_side [clock_buffer part_clk_delay_$stage BUFx4_ASAP7_75t_L [expr {$middle + 4.0 + $stage}] [expr {$spine_y + 4.0}] $part_side]
    foreach part_root $part_roots {
      $part_root connect $part_side
    }
  }
  if {$axil < $core - 12e-12} {
    set axil_side [clock_buffer clk_axil_delay_$stage BUFx4_ASAP7_75t_L [expr {$axil_x + 1.0 + $stage}] [expr {$axil_y + 2.0}] $axil_side]
    foreach feed [dict values $axil_feeds] {
      $feed connect $axil_side
    }
  }
  incr stage
}
foreach name $trunk_nets {
  [$block findNet $name] setDoNotTouch 1
  [[[$block findNet $name] getFirstOutput] getInst] setDoNotTouch 1
}

# The two AXI branches meet within half a delay stage: the earlier one
# takes delay stages between the mux and its first buffer.
proc axil_region_arrival {spine_bottom spine_top} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set sums {south 0.0 spine 0.0}
  set counts {south 0 spine 0}
  if {[dict exists $all axil_clk]} {
    dict for {pin corners} [dict get $all axil_clk] {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] - y
      set region [expr {$y > $spine_bottom && $y < $spine_top ? "spine" : "south"}]
      dict set sums $region [expr {[dict get $sums $region] + [dict get $corners ss]}]
      dict incr counts $region
    }
  }
  set means {}
  foreach region {south spine} {
    if {[dict get $counts $region]} {
      dict set means $region [expr {[dict get $sums $region] / [dict get $counts $region]}]
    }
  }
  return $means
}
if {[dict size $axil_branches] == 2} {
  set feeds {south clk_axil_south spine clk_axil_lift}
  set sides [dict create south $axil_side spine $axil_side]
  for {set stage 0} {$stage < 12} {incr stage} {
    estimate_parasitics -placement
    trunk_parasitics
    set means [axil_region_arrival $spine_bottom $spine_top]
    puts [format "AXI branches: south %.1f ps, spine %.1f ps" [expr {[dict get $means south] * 1e12}] [expr {[dict get $means spine] * 1e12}]]
    set early [expr {[dict get $means south] < [dict get $means spine] ? "south" : "spine"}]
    if {abs([dict get $means south] - [dict get $means spine]) < 8e-12} {
      break
    }
    set feed [$block findInst [dict get $feeds $early]]
    lassign [$feed getLocation] x y
    set side [clock_buffer clk_axil_${early}_delay_$stage BUFx4_ASAP7_75t_L [expr {$x / double($dbu) + 1.0 + $stage}] [expr {$y / double($dbu) + 1.0}] [dict get $sides $early]]
    [$feed findITerm A] connect $side
    dict set sides $early $side
  }
}

# clock nets that span the spine and a channel outside it
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} { continue }
  set inside 0
  set outside 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { continue }
    lassign [[$iterm getInst] getLocation] - y
    if {$y > $spine_bottom && $y < $spine_top} { incr inside } else { incr outside }
  }
  if {$inside && $outside} {
    puts "clock net across a partition row: [$net getName] ($inside pins in the spine, $outside outside)"
  }
}

# Buffers at the centroid of a far group can land over a partition, more
# than the default window away from the nearest row.
snap_to_rows
detailed_placement -max_displacement {2000 600}
estimate_parasitics -placement
trunk_parasitics
report_stage cts_pre_repair

repair_design -max_wire_length 100
snap_to_rows
detailed_placement

# Setup is repaired in the functional mode, since scan_en left free is
# timed at speed across every scan flop, which no mode does. Hold waits for
# the extracted routing, in a session with the fast corner alone.
read_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
trunk_parasitics
repair_timing -setup -setup_margin 5 -repair_tns 100
snap_to_rows
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
trunk_parasitics
report_stage cts

report_clock_skew -scenes ss > $::env(TOP_REPORTS)/cts_skew_ss.txt
report_clock_latency -scenes ss > $::env(TOP_REPORTS)/cts_latency_ss.txt

# Clock sinks against the estimate's limits. Sign-off allows 60 ps at a
# clock pin, and 50 ps here keeps a sixth of that for the routed wire.
# The 50 um leaves room for legalisation beside the 45 um above.
check_clock_sinks 50.0 50.0

write_db $::env(TOP_OUT)
