source flow/common/load.tcl
source flow/common/report.tcl

set_routing_layers -signal M2-M6 -clock M4-M6

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5, which
# has 19.
set_wire_rc -clock -layer M5

# The tree builder puts SRAM clock pins on a macro tree of their own and
# clocks them far from the flops. They leave the clock net for the build and
# are hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "sram clock pins taken off the tree: [llength $sram_pins]"

# SLVT buffers, whose stages are about a fifth shorter than LVT at SS, to
# keep the tree inside its 250 ps share (265 ps in LVT, partition run 6)
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets \
  -dont_use_dummy_load

# Hang each SRAM clock pin on the register tree: a new buffer beside the
# pin, at the level of the leaf buffers, fed from the net that feeds the
# nearest leaf buffer of the same root.
proc clock_buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match CLKBUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found [list $inst $net]
        lappend found {*}[clock_buffers_below [$out getNet]]
      }
    }
  }
  return $found
}

proc drives_registers {inst} {
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal]} { continue }
    set net [$out getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]} {
        return 1
      }
    }
  }
  return 0
}

set index 0
foreach entry $sram_pins {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  set leaves {}
  # Only the tree builder's leaf buffers: a delay buffer of a balancing
  # chain that also drives registers sits up to 90 ps earlier (partition
  # run 7: the register file's clocks 70 to 100 ps ahead of the registers).
  foreach pair [clock_buffers_below $root] {
    lassign $pair inst in_net
    if {[string match clkbuf_leaf_* [$inst getName]] && [drives_registers $inst]} {
      lappend leaves $pair
    }
  }
  if {![llength $leaves]} {
    error "no leaf buffer below $net_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign [$iterm getAvgXY] - px py
  set best {}
  set best_d 1e18
  foreach pair $leaves {
    lassign [[lindex $pair 0] getLocation] lx ly
    set d [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$d < $best_d} {
      set best_d $d
      set best $pair
    }
  }
  lassign $best leaf in_net
  set master [$leaf getMaster]
  set name "sram_clkbuf_$index"
  set buf [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block "sram_clk_$index"]
  $out_net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    set pin [$buf findITerm [$mterm getName]]
    if {[$mterm getIoType] eq "INPUT"} {
      $pin connect $in_net
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      $pin connect $out_net
    }
  }
  $iterm connect $out_net
  # beside the pin, left of the macro edge where the pins are
  $buf setLocation [expr {int($px) - 2000}] [expr {int($py)}]
  $buf setPlacementStatus PLACED
  puts [format "sram clock %s/%s on %s, fed like leaf %s at %.1f um" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$leaf getName] [expr {$best_d / 1000.0}]]
  incr index
}
global_connect
detailed_placement

# the tree is built: port budgets now count from the mean arrival at the
# registers, which the SDC takes when it is read again
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]

# A leaf under a shallower branch still clocks its macro early (partition
# run 7: one SRAM 60 ps ahead on a leaf of the root net). Each macro clock
# buffer takes delay stages until its pin meets the registers' mean.
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] - - means
  set registers [dict get $means ss]
  set early {}
  for {set index 0} {$index < [llength $sram_pins]} {incr index} {
    set iterm [[$block findInst sram_clkbuf_$index] findITerm Y]
    set load [lindex [lmap sink [[$iterm getNet] getITerms] {expr {$sink eq $iterm ? [continue] : $sink}}] 0]
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk ss]
    puts [format "macro clock %s: %.1f ps, registers %.1f ps" [get_full_name $pin] [expr {$arrival * 1e12}] [expr {$registers * 1e12}]]
    if {$arrival < $registers - 12e-12} {
      lappend early $index
    }
  }
  if {![llength $early]} {
    break
  }
  foreach index $early {
    set buffer [$block findInst sram_clkbuf_$index]
    set input [$buffer findITerm A]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] sram_clk_delay_${index}_$round]
    set stage_net [odb::dbNet_create $block sram_clk_delay_${index}_${round}_out]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect [$input getNet]
    [$stage findITerm Y] connect $stage_net
    $input connect $stage_net
    lassign [$buffer getLocation] x y
    $stage setLocation [expr {$x - 1000 * ($round + 1)}] $y
    $stage setPlacementStatus PLACED
  }
  detailed_placement
}
global_connect

# One entry buffer under the clock pin takes every load of the port net.
# Otherwise the tree's branches part at the pin, and flat timing derates the
# top's 148 um line to the pin apart on the launch and capture paths, where
# no reconvergence credit reaches (top run 10: hold -1.2 ps flat on paths
# that meet +3.8 ps here).
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_loads [$port_net getITerms]
set entry [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clk_entry]
set entry_net [odb::dbNet_create $block clk_entry_out]
$entry_net setSigType CLOCK
foreach iterm $port_loads {
  $iterm connect $entry_net
}
[$entry findITerm A] connect $port_net
[$entry findITerm Y] connect $entry_net
set pin_box [$clock_port getBBox]
$entry setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - 2000}] [expr {[$pin_box yMin] - 4000}]
$entry setPlacementStatus PLACED
puts "clock entry buffer takes [llength $port_loads] loads of the port net"
detailed_placement
global_connect

estimate_parasitics -placement
report_stage cts_pre_repair

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts

report_clock_skew -scenes ss > $::env(PART_REPORTS)/cts_skew_ss.txt
report_clock_skew -scenes ff > $::env(PART_REPORTS)/cts_skew_ff.txt
report_clock_latency -scenes ss > $::env(PART_REPORTS)/cts_latency_ss.txt

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(PART_OUT)
