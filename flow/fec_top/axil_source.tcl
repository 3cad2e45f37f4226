# The AXI clock's source. The divider register's output reaches the data
# input of the AXI clock mux through the one inverter that synthesis gives
# it, and the same nets carry the divider's data loads: its own next state
# and the enable of the clock stop count (u_clk_rst.reset_edges). The count
# is clocked from the core tree, about 700 ps at FF after the divider, which
# is clocked early from the clk port, so its hold repair wants that much
# delay. Put on these nets, the delay lands in front of the mux as well and
# takes every AXI register's clock with it (top run 13: 25 hold buffers
# there, the AXI clock 560 ps late at FF, and setup at -760 ps in the
# threshold-voltage stage). The nets are therefore kept from repair, so
# that the delay goes behind the first gate of the count's enable.

# the nets from the divider's output to the mux input, in order
proc axil_source_nets {block} {
  set mux [$block findInst u_clk_rst.u_axil_mux.mux]
  if {$mux eq "NULL"} {
    error "axil_source: no u_clk_rst.u_axil_mux.mux"
  }
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set nets {}
    set net [$iterm getNet]
    while {1} {
      set nets [linsert $nets 0 $net]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { break }
      set inst [$driver getInst]
      if {[string match {u_clk_rst.divider$*} [$inst getName]]} {
        return [list $nets [lrange [lmap n $nets {[$n getFirstOutput] getInst}] 1 end]]
      }
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1 || [llength $nets] > 64} { break }
      set net [[lindex $inputs 0] getNet]
    }
  }
  error "axil_source: no path from u_clk_rst.divider through single-input cells to the AXI clock mux"
}

# keep repair off them
proc axil_source_protect {block} {
  lassign [axil_source_nets $block] nets cells
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "axil_source: [llength $nets] nets kept from repair: [lmap n $nets {$n getName}]"
}

# the check: one cell at most between the divider and the mux
proc axil_source_check {block} {
  lassign [axil_source_nets $block] nets cells
  set names [lmap c $cells {$c getName}]
  if {[llength $cells] > 1} {
    error "axil_source: [llength $cells] cells between u_clk_rst.divider and the AXI clock mux: $names"
  }
  puts "axil_source: [llength $cells] cell between u_clk_rst.divider and the AXI clock mux: $names"
}
