source flow/fec_top/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# a quick placement gives the locations that the chains follow
global_placement -density 0.60 -pad_left 1 -pad_right 1

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Order within a band alternates direction, so the chain snakes. The bands
# run towards the chain's scan_out port, so that the chain ends on the flop
# nearest it: the last flop drives the port at speed in the capture mode.
proc snake {flops band port_y} {
  set keyed {}
  set total_y 0
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $flop]
    incr total_y $y
  }
  set order [expr {$port_y < $total_y / max(1, [llength $flops]) ? "-decreasing" : "-increasing"}]
  lmap entry [lsort $order -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc port_y {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# The divider must end every shift at 0 (the clock mux switches on it), and
# a chain through a reset synchronizer would load its first stage, so these
# stay off the chains with their scan input tied to their data input.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "[$net getName] has no driver"
}

set inst [driver_of [[[$block findInst u_clk_rst.u_axil_mux.mux] findITerm B1] getNet]]
while {![string match SDFH* [[$inst getMaster] getName]]} {
  set inst [driver_of [[$inst findITerm A] getNet]]
}
set kept [list $inst]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {_sync\.(meta|stable)} [$inst getName]]} {
    lappend kept $inst
  }
}
foreach inst $kept {
  [$inst findITerm SI] connect [[$inst findITerm D] getNet]
  puts "off chain: [$inst getName]"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $kept} {
    lappend flops $inst
  }
}

# Top chain c already runs through partition c/2. Its share of top flops is
# taken from the spine next to that partition and joins between the
# partition's last chain output and scan_out[c]. Flops are split into four
# column stripes by x, each stripe into the south and north halves by y, and
# each half into the two chains of its partition by x.
proc split_by {flops axis parts} {
  set keyed [lmap flop $flops {list [lindex [centre $flop] $axis] $flop}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set total [llength $sorted]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $sorted [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]]
  }
  return $result
}

# A chain ends on a core register. In shift the AXI registers take clk
# through the test input of the AXI clock mux, about 180 ps ahead of the
# core registers' mean, against which the scan ports are timed (fourth top
# run: chain 1 ended on u_axil.w_bits[2], and scan_out[1] missed output
# hold by 69.6 ps at FF in shift). A chain whose snake ends on AXI
# registers takes its last core register from before them to its end.
proc clock_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc axil_clocked {flop} {
  set mux [[ord::get_db_block] findInst u_clk_rst.u_axil_mux.mux]
  set driver [clock_driver [[$flop findITerm CLK] getNet]]
  if {$driver eq ""} {
    return 0
  }
  if {$driver eq $mux} {
    return 1
  }
  if {[string match ICG* [[$driver getMaster] getName]]} {
    return [expr {[clock_driver [[$driver findITerm CLK] getNet]] eq $mux}]
  }
  return 0
}

proc core_last {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![axil_clocked [lindex $order $i]]} {
      break
    }
  }
  if {$i < 0 || $i == [llength $order] - 1} {
    return $order
  }
  return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
}

set band 2160
set report [open $::env(TOP_REPORTS)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
set column 0
foreach stripe [split_by $flops 0 4] {
  lassign [split_by $stripe 1 2] south north
  foreach {partition half} [list $column $south [expr {$column + 4}] $north] {
    set side 0
    foreach share [split_by $half 0 2] {
      set chain [expr {2 * $partition + $side}]
      set port [$block findBTerm "scan_out\[$chain\]"]
      set net [$port getNet]
      $port disconnect

      # The partition's end of the chain keeps the port's net. It takes a
      # name of its own, or the netlist writer prints it as the port and
      # gives scan_out two drivers.
      $net rename "scan_link_$chain"
      set position 0
      foreach flop [core_last [snake $share $band [port_y $port]]] {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
        puts $report "$chain\t$position\t[$flop getName]"
        incr position
      }
      $port connect $net
      if {$position > 0 && [axil_clocked [[$net getFirstOutput] getInst]]} {
        error "scan chain $chain ends on an AXI register"
      }
      puts "scan chain $chain: $position top flops after partition u_part$partition, ending on [[[$net getFirstOutput] getInst] getName]"
      incr side
    }
  }
  incr column
}
close $report

write_db $::env(TOP_OUT)
