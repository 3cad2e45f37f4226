set ::clock_tree_built 1
source flow/fec_top/load.tcl
source flow/fec_top/report.tcl

# The clock tree stage balances the AXI registers against the core ones on
# placement estimates with the M5 wire RC, which makes the core trunk slower
# than it routes. On the global routes the AXI tree came out late (third
# top: AXI registers 596 ps and the top's core registers 448 ps at SS, and
# setup -95 ps from the AXI read word into the core). Delay stages between
# the AXI clock mux and its branches are taken out again, at SS, until the
# AXI registers meet the core ones. The delay stages are LVT and the trunk
# SLVT, so the two differ by only 13 ps at FF and hold is left to repair.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -allow_congestion

set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set stages [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match clk_axil_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
while {1} {
  estimate_parasitics -global_routing
  set core [dict get [lindex [::clock_arrival::measure clk] 2] ss]
  set axil [dict get [lindex [::clock_arrival::measure axil_clk] 2] ss]
  puts [format "AXI balance: core registers %.1f ps, AXI registers %.1f ps, %d delay stages" \
    [expr {$core * 1e12}] [expr {$axil * 1e12}] [llength $stages]]
  if {$axil < $core + 12e-12 || ![llength $stages]} {
    break
  }

  # the last stage's loads move to its input net
  global_route -start_incremental
  set last [$block findInst [lindex $stages end]]
  set stages [lrange $stages 0 end-1]
  set in_net [[$last findITerm A] getNet]
  set out_net [[$last findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $last} {
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $last
  odb::dbNet_destroy $out_net
  global_route -end_incremental
}
report_stage skew

write_db $::env(TOP_OUT)
