set passed 0
set failed 0

proc verdict {ok name value limit} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $value"
    incr passed
  } else {
    puts "FAIL $name: $value, limit $limit"
    incr failed
  }
}

proc um {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

proc check_floorplan {} {
  read_db $::env(TOP_CHECK_ODB)
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # limits: the channel limit, and the spine from its wires (850 wires over
  # M4 and M6 at 36.4 tracks per um, 60% usable) as planned at 40 um
  set channel_max 12.0
  set spine_min [expr {850 / (36.4 * 0.6)}]
  set spine_planned 40.0
  set grid 0.5

  # partitions
  set parts {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_part$index]
    if {$inst eq "NULL"} {
      error "no instance u_part$index"
    }
    if {![$inst isBlock] || [[$inst getMaster] getName] ne "fec_part"} {
      error "u_part$index is not a fec_part block"
    }
    lappend parts $inst
  }
  set boxes [lmap inst $parts {$inst getBBox}]

  # placement and orientation
  foreach inst $parts box $boxes index {0 1 2 3 4 5 6 7} {
    set status [$inst getPlacementStatus]
    verdict [expr {$status in {FIRM LOCKED COVER}}] "u_part$index fixed" $status "FIRM"
    set orient [$inst getOrient]
    set wanted [expr {$index < 4 ? "R0" : "MX"}]
    verdict [expr {$orient eq $wanted}] "u_part$index orientation" $orient $wanted
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    verdict $inside "u_part$index inside the die" "[um [$box xMin]] [um [$box yMin]]" "die"
  }

  # rows: P0..P3 south and P4..P7 north, west to east
  for {set row 0} {$row < 2} {incr row} {
    set first [lindex $boxes [expr {4 * $row}]]
    for {set column 1} {$column < 4} {incr column} {
      set box [lindex $boxes [expr {4 * $row + $column}]]
      set west [lindex $boxes [expr {4 * $row + $column - 1}]]
      verdict [expr {[$box yMin] == [$first yMin]}] "u_part[expr {4 * $row + $column}] in its row" [um [$box yMin]] [um [$first yMin]]
      verdict [expr {[$box xMin] > [$west xMax]}] "u_part[expr {4 * $row + $column}] east of its neighbour" [um [$box xMin]] "> [um [$west xMax]]"
    }
  }

  # channels: partition to die edge, and between partitions in a row
  set gaps {}
  for {set row 0} {$row < 2} {incr row} {
    set west [lindex $boxes [expr {4 * $row}]]
    set east [lindex $boxes [expr {4 * $row + 3}]]
    dict set gaps "west channel, row $row" [expr {[$west xMin] - [$die xMin]}]
    dict set gaps "east channel, row $row" [expr {[$die xMax] - [$east xMax]}]
    for {set column 1} {$column < 4} {incr column} {
      set a [lindex $boxes [expr {4 * $row + $column - 1}]]
      set b [lindex $boxes [expr {4 * $row + $column}]]
      dict set gaps "channel u_part[expr {4 * $row + $column - 1}] to u_part[expr {4 * $row + $column}]" [expr {[$b xMin] - [$a xMax]}]
    }
  }
  foreach index {0 1 2 3} {
    dict set gaps "south channel under u_part$index" [expr {[[lindex $boxes $index] yMin] - [$die yMin]}]
    dict set gaps "north channel over u_part[expr {$index + 4}]" [expr {[$die yMax] - [[lindex $boxes [expr {$index + 4}]] yMax]}]
  }
  dict for {name gap} $gaps {
    verdict [expr {$gap >= 0 && [ord::dbu_to_microns $gap] <= $channel_max}] $name "[um $gap] um" "0 to $channel_max um"
  }

  # spine between the rows
  for {set index 0} {$index < 4} {incr index} {
    set spine [ord::dbu_to_microns [expr {[[lindex $boxes [expr {$index + 4}]] yMin] - [[lindex $boxes $index] yMax]}]]
    set ok [expr {$spine >= $spine_min && abs($spine - $spine_planned) <= $grid}]
    verdict $ok "spine over u_part$index" [format "%.3f um" $spine] [format "%.1f um (at least %.1f)" $spine_planned $spine_min]
  }

  # die
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($aspect - 2.0) <= 0.02}] "die aspect" [format "%.3f (%s x %s um)" $aspect [um [$die dx]] [um [$die dy]]] "2.00 +- 0.02"

  # partition ports on the spine-facing edge
  foreach inst $parts box $boxes index {0 1 2 3 4 5 6 7} {
    set edge [expr {$index < 4 ? [$box yMax] : [$box yMin]}]
    set away 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {abs(([$pin yMin] + [$pin yMax]) / 2 - $edge) > [ord::microns_to_dbu 1.0]} {
        incr away
      }
    }
    verdict [expr {$away == 0}] "u_part$index ports on the spine edge" "$away away" 0
  }

  # top pins by side
  set south_row [lindex $boxes 0]
  set north_row [lindex $boxes 4]
  set spine_low [$south_row yMax]
  set spine_high [$north_row yMin]
  set p0_east [$south_row xMax]
  set p0_west [$south_row xMin]
  set groups [list \
    ingress {in_*} west $spine_low $spine_high \
    egress {out_*} east $spine_low $spine_high \
    axi {s_axil_* rst_n axil_rst_n axil_clk_o} south [$die xMin] $p0_east \
    clock {clk} south [$die xMin] $p0_west \
    test {test_mode scan_en scan_in* scan_out*} south [$die xMin] [$die xMax]]
  foreach {group patterns side low high} $groups {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      incr count
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          switch $side {
            west  { set ok [expr {[$shape xMin] == [$die xMin]}]; set along [$shape yMin] }
            east  { set ok [expr {[$shape xMax] == [$die xMax]}]; set along [$shape yMin] }
            south { set ok [expr {[$shape yMin] == [$die yMin]}]; set along [$shape xMin] }
          }
          if {!$ok || $along < $low || $along > $high} {
            lappend wrong $name
          }
        }
      }
    }
    verdict [expr {$count > 0 && [llength $wrong] == 0}] "$group pins on the $side edge" "$count pins, [llength $wrong] misplaced [lrange $wrong 0 3]" "[um $low] to [um $high]"
  }

  # signal layers: M1 to M7 in the settings, on the pins and on any wires
  set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
  verdict [expr {[$block getMaxRoutingLayer] <= 7}] "top signal layer setting" $top_layer M7
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > 7} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high [$net getName]
        break
      }
    }
  }
  verdict [expr {[llength $high] == 0}] "signal pins and wires on M1 to M7" "[llength $high] above M7" 0

  # top logic in the spine, the southwest corner and the scan port windows
  # at the east end of each south partition
  set scan_window [ord::microns_to_dbu [expr {16 * 1.92 + 3.0}]]
  set outside {}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    incr cells
    set box [$inst getBBox]
    set in_spine [expr {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high}]
    set in_corner [expr {([$box xMax] <= $p0_west && [$box yMax] <= $spine_low) || ([$box yMax] <= [$south_row yMin] && [$box xMax] <= $p0_east)}]
    set in_window 0
    foreach column {1 2 3} {
      set east [[lindex $boxes $column] xMax]
      if {[$box yMax] <= [$south_row yMin] && [$box xMin] >= $east - $scan_window && [$box xMax] <= $east} {
        set in_window 1
      }
    }
    if {!$in_spine && !$in_corner && !$in_window && ![string match *BUF* [$master getName]]} {
      lappend outside [$inst getName]
    }
  }
  verdict [expr {[llength $outside] == 0}] "top logic in the spine, southwest corner and scan windows" "[llength $outside] of $cells cells elsewhere [lrange $outside 0 5]" 0

  # scan chains: scan_in[c], two chains of u_part(c/2), top flops, scan_out[c]
  set chains_ok 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set trail {}
    while {1} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
        set net [[$inst findITerm SI] getNet]
      } elseif {[$inst isBlock]} {
        set pin [[$driver getMTerm] getName]
        lappend trail "[$inst getName]/$pin"
        if {![regexp {scan_out\[(\d)\]} $pin -> bit]} {
          break
        }
        set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    set part u_part[expr {$chain / 2}]
    set first [expr {2 * ($chain % 2)}]
    set expected [list $part/scan_out\[[expr {$first + 1}]\] $part/scan_out\[$first\]]
    set reaches_port [expr {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0}]
    set ok [expr {$trail eq $expected && $reaches_port && $flops > 0}]
    if {$ok} {
      incr chains_ok
    } else {
      puts "  chain $chain: $flops top flops, through $trail, port reached $reaches_port"
    }
  }
  verdict [expr {$chains_ok == 16}] "scan chains through their partitions" "$chains_ok of 16" 16

  # utilization of the top's own rows
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  puts [format "NOTE utilization of the top rows: %.1f%% (%d cells)" [expr {100 * $cell_area / $row_area}] $cells]
}

if {[catch {check_floorplan} message]} {
  puts "FAIL the check could not run: $message"
  incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
