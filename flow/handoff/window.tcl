source flow/handoff/load.tcl

# The port budgets count from the reference register that the SDC chose
# nearest the mean arrival of its clock. A neighbour whose registers are
# clocked d later than that register loses d of setup slack on the paths
# that it launches into the tile and gains d of hold slack, and the reverse
# on the paths that the tile launches to it. Its window is therefore set by
# the worst port slacks of its interface.
set corner $::env(HANDOFF_CORNERS)

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no $side path $args"
  }
  tcl::mathfunc::min {*}[lmap path $paths {sta::time_sta_ui [$path slack]}]
}

proc arrival {clock pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  sta::time_sta_ui [dict get $times $clock $::corner]
}

proc reference {clock} {
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    return [list [lindex [split $key ,] 1] $::clock_arrival::chosen($key)]
  }
  error "no reference register for $clock"
}

# arrivals are read from the timer's paths, so the design is timed first
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set out [open $::env(HANDOFF_OUT) w]
puts $out [format "%-8s %-6s %-10s %10s %10s %10s  %s" interface corner clock reference earliest latest "reference register"]

foreach {interface clock launched captured} {
  ingress  clk      {in_valid in_sob in_data[*]}    {in_ready}
  egress   clk      {out_ready}                     {out_valid out_sob out_data[*]}
  axi      axil_clk {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                     s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready}
                    {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid
                     s_axil_rdata[*] s_axil_rresp[*]}
} {
  set from [get_ports $launched]
  set to [get_ports $captured]
  lassign [reference $clock] label pin
  set time [arrival $clock $pin]
  set early [expr {min([worst min -from $from], [worst max -to $to])}]
  set late [expr {min([worst max -from $from], [worst min -to $to])}]
  puts $out [format "%-8s %-6s %-10s %10.1f %10.1f %10.1f  %s" $interface $corner $clock $time \
    [expr {$time - $early}] [expr {$time + $late}] $label]
}

# the forwarded AXI clock at its port, for the master's own tree
set port [sta::get_port_pin_error pin [get_ports axil_clk_o]]
puts $out [format "%-8s %-6s %-10s %10.1f" axil_clk_o $corner axil_clk_o [arrival axil_clk_o $port]]
close $out
