# The AXI clock stop count in the routed ECO.
#
# The divider (u_clk_rst.divider) is clocked from the clk port; the clock
# stop register and its edge count (u_clk_rst.reset_edges) from the clock
# stop leaf of the core tree, about 540 ps later at SS and 460 ps at FF.
# One gate, the divider's next state !hold && !divider, also gives the
# count its enable, so the same net carries a setup-critical path (clock
# stop to divider, a period less that skew) and a hold-critical one
# (divider to count, that skew). Hold repair at FF alone put its buffers
# on that shared net and behind the count's input gates (top run 14's hold
# stage: 7 on the gate's output, 8 behind the count's last gate), where
# they cost the setup paths at SS what they give the hold path at FF.
#
# The ECO therefore takes the hold stage's buffers out of the three
# registers' input cones, gives the count a copy of the shared gate, and
# delays only the divider's own branches into the count's logic: the copy's
# divider input and every other data load of the divider's output nets.
# Those branches carry no path but the divider's, whose setup has the
# period plus the skew.

proc stop_count_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc stop_count_registers {block} {
  set divider {}
  set count {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_clk_rst.divider$*} $name]} {
      lappend divider $inst
    } elseif {[string match {u_clk_rst.reset_edges*} $name]} {
      lappend count $inst
    }
  }
  if {[llength $divider] != 1 || [llength $count] != 2} {
    error "stop_count: found [llength $divider] divider and [llength $count] count registers"
  }
  return [list [lindex $divider 0] $count]
}

# the combinational cells in front of the given input pins, up to registers,
# ports and partitions
proc stop_count_cone {pins} {
  set cells {}
  set pending $pins
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $cells [$inst getName]]} { continue }
    dict set cells [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend pending $input
      }
    }
  }
  return $cells
}

proc stop_count_untangle {block} {
  lassign [stop_count_registers $block] divider count
  set targets [list [$divider findITerm D]]
  foreach inst $count {
    lappend targets [$inst findITerm D]
  }

  # the hold stage's buffers whose loads all lie in the cones
  set cone [stop_count_cone $targets]
  set removed {}
  set merged {}
  dict for {name inst} $cone {
    if {![string match hold* $name] || ![stop_count_is_buffer $inst]} { continue }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    set inside 1
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $cone [[$iterm getInst] getName]]} {
        set inside 0
      }
    }
    if {!$inside || [llength [$out getBTerms]]} { continue }
    lappend removed $inst
  }
  foreach inst $removed {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in
    }
    odb::dbNet_destroy $out
    lappend merged [$in getName]
  }
  puts "stop_count: [llength $removed] hold buffers taken out of the cones of the divider and the count"

  # the gate behind the divider's own next state, through buffers
  set chain {}
  set net [[$divider findITerm D] getNet]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    if {![stop_count_is_buffer $inst]} { break }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
    if {[llength $chain] > 8} {
      error "stop_count: more than 8 buffers in front of the divider's D"
    }
  }
  set gate $inst
  lassign [axil_source_nets $block] source_nets source_cells
  set feeds 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] in $source_nets} {
      incr feeds
    }
  }
  if {$feeds != 1} {
    error "stop_count: the divider's next-state gate [$gate getName] reads the divider's output $feeds times"
  }

  # odb connects nothing to a dont-touch net, so the divider's output nets
  # are released for the edit and kept again after it
  foreach net $source_nets {
    $net setDoNotTouch 0
  }

  # its copy for the count
  set copy [odb::dbInst_create $block [$gate getMaster] eco_stop_count_gate]
  set copy_net [odb::dbNet_create $block eco_stop_count_gate_out]
  $copy_net setSigType SIGNAL
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[[$gate getFirstOutput] getMTerm] getName]] connect $copy_net
  $copy setLocation {*}[$gate getLocation]
  $copy setPlacementStatus PLACED
  set moved 0
  foreach inst [concat [list $gate] $chain] {
    set out [[$inst getFirstOutput] getNet]
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[$iterm getInst] in $chain || [$iterm getInst] eq $divider} { continue }
      $iterm disconnect
      $iterm connect $copy_net
      incr moved
    }
    lappend merged [$out getName]
  }
  if {$moved == 0} {
    error "stop_count: [$gate getName] feeds nothing but the divider"
  }
  puts "stop_count: [$gate getName] copied as eco_stop_count_gate for $moved loads"

  # a split buffer in front of each data load of the divider's output nets
  set split 0
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  foreach net $source_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {$inst in $source_cells || $inst eq $gate || $inst eq [$block findInst u_clk_rst.u_axil_mux.mux]} { continue }
      set buffer [odb::dbInst_create $block $master eco_stop_delay_${split}_0]
      set out [odb::dbNet_create $block eco_stop_delay_${split}_0_out]
      $out setSigType SIGNAL
      $iterm disconnect
      $iterm connect $out
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      puts "stop_count: split buffer eco_stop_delay_${split}_0 in front of [$inst getName]/[[$iterm getMTerm] getName]"
      lappend merged [$net getName] [$out getName]
      incr split
    }
  }
  if {$split == 0} {
    error "stop_count: no data load on the divider's output nets to delay"
  }
  foreach net $source_nets {
    $net setDoNotTouch 1
  }
  lappend merged [$copy_net getName]
  return [lsort -unique [lmap name $merged {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]]
}

# Delay at the session's corner on each split branch, in BUFx2 stages in front of the load,
# until its hold slack reaches the margin.
proc stop_count_delay {block margin_ps} {
  set added {}
  foreach inst [$block getInsts] {
    if {![regexp {^eco_stop_delay_([0-9]+)_0$} [$inst getName] -> index]} { continue }
    # the branch's load, past the stages already there
    set net [[$inst findITerm Y] getNet]
    set stages 1
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        error "stop_count: [$net getName] has [llength $loads] loads"
      }
      set load [lindex $loads 0]
      if {![string match eco_stop_delay_${index}_* [[$load getInst] getName]]} { break }
      set net [[[$load getInst] findITerm Y] getNet]
      incr stages
    }
    set pin_name [[$load getInst] getName]/[[$load getMTerm] getName]
    for {set round 0} {$round < 20} {incr round} {
      set slack [get_property [get_pins $pin_name] slack_min]
      if {$slack >= $margin_ps} { break }
      set count [expr {max(1, int(($margin_ps - $slack) / 14.0))}]
      lassign [[$load getInst] getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        set name eco_stop_delay_${index}_$stages
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name $name -net_name ${name}_net
        # the name may take a suffix, so the new buffer is the load's driver
        set new [[[$load getNet] getFirstOutput] getInst]
        foreach iterm [list [$new findITerm A] [$new findITerm Y]] {
          est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
          lappend added [[$iterm getNet] getName]
        }
        incr stages
      }
      puts [format "stop_count: branch %d, %d stages, hold slack %.1f ps before the last %d at %s" $index $stages $slack $count $pin_name]
    }
    set slack [get_property [get_pins $pin_name] slack_min]
    if {$slack < $margin_ps} {
      error [format "stop_count: branch %d ends at %.1f ps of hold slack after %d stages" $index $slack $stages]
    }
    puts [format "stop_count: branch %d, %d stages, hold slack %.1f ps at %s" $index $stages $slack $pin_name]
  }
  if {![llength $added]} {
    error "stop_count: no split branch found"
  }
  return [lsort -unique $added]
}
