set database [expr {[info exists ::env(PART_CHECK_DB)] ? $::env(PART_CHECK_DB) : "build/fec_part/place.odb"}]
set flow_dir flow/fec_part
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc setting {file pattern} {
  set text [exec cat $file]
  if {![regexp -line $pattern $text -> value]} {
    error "$file has no line matching $pattern"
  }
  return $value
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# starting utilization and the placed one
set reports [file join [file dirname $database] reports]
set start [setting $reports/floorplan.txt {^start_utilization ([\d.]+)}]
verdict start_utilization [expr {abs($start - 0.54) <= 0.01}] [format "the frozen outline starts at %.1f%% (54 +- 1)" [expr {100 * $start}]]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $cell_area / $core_area}]
verdict placed_utilization [expr {$utilization <= 70}] [format "%.1f%% of the core (at most 70)" $utilization]

# macros: names, places and orientation
set width [$die dx]
set expected {
  u_data_lo {west MY}
  u_data_hi {east R0}
  u_syn {middle R0}
}
dict for {name want} $expected {
  lassign $want side orientation
  set found [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "(^|\[./\])${name}(\[./\]|$)"]
  if {[llength $found] != 1} {
    verdict macro_$name 0 "[llength $found] instances match"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  set south [expr {[$box yMin] == [$die yMin]}]
  switch $side {
    west { set edge [expr {[$box xMin] == [$die xMin]}] }
    east { set edge [expr {[$box xMax] == [$die xMax]}] }
    middle { set edge [expr {abs([$box xMin] + [$box xMax] - $width) <= 2000}] }
  }
  set status [$inst getPlacementStatus]
  verdict macro_$name [expr {$south && $edge && [$inst getOrient] eq $orientation && $status in {FIRM LOCKED}}] \
    "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), $status, wanted $orientation on the south edge, $side"
}

# macros inside the die and apart
set clash {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend clash "[$inst getName] outside the die"
  }
  foreach other $macros {
    set that [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] &&
        [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
      lappend clash "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros_legal [expr {![llength $clash]}] [expr {[llength $clash] ? [join $clash "; "] : "[llength $macros] macros inside the die, none overlapping"}]

# keep-outs around the macros
set halo [expr {round([setting $flow_dir/floorplan.tcl {^set halo ([\d.]+)}] * 1000)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      lappend intruders [$inst getName]
    }
  }
}
verdict macro_keepout [expr {![llength $intruders]}] \
  "[llength $intruders] cells within [um $halo] um of a macro [lrange $intruders 0 4]"

# pins: every signal pin on the north edge, in group order from west to east
set off_edge {}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      if {[$box yMax] != [$die yMax]} {
        lappend off_edge [$bterm getName]
      }
      lappend pins [list [$box xMin] [$bterm getName]]
    }
  }
  if {!$placed} {
    lappend off_edge "[$bterm getName] (unplaced)"
  }
}
verdict pin_side [expr {![llength $off_edge]}] \
  "[llength $off_edge] of [llength $pins] pins off the north edge [lrange $off_edge 0 4]"

set groups {}
foreach entry [lsort -integer -index 0 $pins] {
  set name [lindex $entry 1]
  switch -regexp -- $name {
    {^scan_(in|out)\[[01]\]} { set group scan_west }
    {^scan_(in|out)\[[23]\]} { set group scan_east }
    {^(test_mode|scan_en|rst_n|part_id|sts_|xo_)} { set group west }
    {^(ing_|clk$)} { set group ingress }
    default { set group east }
  }
  if {[lindex $groups end] ne $group} {
    lappend groups $group
  }
}
verdict pin_order [expr {$groups eq {scan_west west ingress east scan_east}}] "groups west to east: $groups"

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_x [lindex [lsearch -inline -index 1 $pins clk] 0]
verdict clock_pin [expr {abs($clock_x - $middle) <= 5000}] "clk at [um $clock_x] um, the middle is [um $middle] um"

# routing layers: the flow's settings and every shape in the database
set tech [ord::get_db_tech]
set top [[$tech findLayer M6] getRoutingLevel]
set signal [setting $flow_dir/place.tcl {set_routing_layers -signal (M\d-M\d)}]
regexp {M(\d)-M(\d)} $signal -> low high
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        lappend above "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} {
        lappend above "[$net getName] routed above M6"
      }
    }
  }
}
verdict routing_layers [expr {$low >= 1 && $high <= 6 && ![llength $above]}] \
  "signals on $signal, [llength $above] shapes above M6 [lrange [lsort -unique $above] 0 4]"

# scan chains, traced through buffers and inverters
# the scan inputs and chain outputs that a net reaches through buffers and
# inverters, each with its polarity
proc reached {net inverted depth} {
  set found {}
  if {$depth > 32} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list [$bterm getName] $inverted]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set cell [$pin getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found [list $cell $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet] $flip [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc follow {net} {
  set found [reached $net 0 0]
  if {[llength $found] != 1} {
    return [list "" 0]
  }
  return [lindex $found 0]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set seen 0
set broken {}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set polarity 0
  while 1 {
    lassign [follow $net] next inverted
    set polarity [expr {$polarity ^ $inverted}]
    if {$next eq ""} {
      lappend broken "chain $chain breaks after $length flops"
      break
    }
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends on $next"
      }
      break
    }
    set name [$next getName]
    if {[dict get $scan_flops $name]} {
      lappend broken "chain $chain meets $name twice"
      break
    }
    dict set scan_flops $name 1
    incr seen
    incr length
    set polarity [expr {!$polarity}]
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths "$length ([expr {$polarity ? "inverted" : "true"}])"
}
set total [dict size $scan_flops]
verdict scan_chains [expr {![llength $broken] && $seen == $total && $total > 0}] \
  "chains of $lengths flops, $seen of $total scan flops on a chain [join $broken {; }]"

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {![llength $plain]}] "[llength $plain] flops without scan [lrange $plain 0 4]"

set enable [[$block findBTerm scan_en] getNet]
set unreached {}
foreach name [dict keys $scan_flops] {
  set net [[[$block findInst $name] findITerm SE] getNet]
  for {set step 0} {$step < 16 && $net ne $enable && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $enable} {
    lappend unreached $name
  }
}
verdict scan_enable [expr {![llength $unreached]}] "[llength $unreached] scan flops whose SE is not driven from scan_en [lrange $unreached 0 2]"

puts "floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
