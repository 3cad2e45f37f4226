set block [ord::get_db_block]
set chains 4
set band 2160

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# order within a band alternates direction, so the chain snakes
proc snake {flops band down} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    if {$down} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    lappend flops [list [lindex [centre $inst] 0] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
set total [llength $flops]
if {$total < $chains} {
  error "only $total scan flops"
}

# Four stripes of equal count from west to east. Chains 0 and 1 have their
# ports at the west end of the north edge and chains 2 and 3 at the east end.
# Each chain runs down one half of its stripe and back up the other, so it
# starts and ends near its ports.
set report [open $::env(PART_REPORTS)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
set summary {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [snake [lrange $stripe 0 $half-1] $band 1] [snake [lrange $stripe $half end] $band 0]]

  set net [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $block $flop]
    puts $report "$chain\t$position\t[$flop getName]"
    incr position
  }

  # the RTL ties the scan outputs low, so the port leaves its tie net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach pin [$tied getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach pin [$tied getITerms] {
        odb::dbInst_destroy [$pin getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  # each SDFH passes its scan input inverted to QN
  set inverted [expr {[llength $order] % 2}]
  lappend summary [list $chain [llength $order] [expr {$inverted ? "inverted" : "true"}]]
}
close $report

foreach line $summary {
  lassign $line chain length polarity
  puts "scan chain $chain: $length flops, scan_out\[$chain\] is the $polarity copy of scan_in\[$chain\]"
}
