source flow/fec_top/load.tcl
source flow/fec_top/rows.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# one tie cell for each constant load, so that no tie net spans the die
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# The AXI clock divider and the test clock mux sit beside the clk port,
# where the AXI tree branches off the pin, and are held there through
# placement, so that no repeater chain lands on the AXI clock path (third
# top's first clock tree: 690 ps from the divider to the mux through eleven
# repeaters laid for their old places). The divider is clocked early by
# design, so the clock stop register, a core register that feeds it, and
# the count of AXI edges in reset, which it both reads and feeds, are held
# beside it to keep those paths short.
lassign [[[$block findBTerm clk] getBBox] xMin] port_x
set row [lindex [lsort -integer -index 0 [lmap row [$block getRows] {
  expr {[lindex [$row getOrigin] 0] <= $port_x ? [list [lindex [$row getOrigin] 1] $row] : [continue]}
}]] 2 1]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set offset 4.0
set axil_clock_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_clk_rst.divider$*} $name] || [string match {u_clk_rst.clock_stop$*} $name]
      || [string match {u_clk_rst.reset_edges*} $name] || $name eq "u_clk_rst.u_axil_mux.mux"} {
    set x [expr {$port_x + [ord::microns_to_dbu $offset]}]
    set x [expr {$row_x + ($x - $row_x + $site_width - 1) / $site_width * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus LOCKED
    lappend axil_clock_cells $inst
    set offset [expr {$offset + 2.0}]
  }
}
if {[llength $axil_clock_cells] != 5} {
  error "found [llength $axil_clock_cells] of the AXI clock divider, the clock mux, the clock stop register and its two count bits"
}

# Timing-driven placement stops on an assertion in the rebuffer
# (RequiredCmp::requiredsSave) once the partition's timing view is read, so
# placement is driven by wire length and timing is repaired after it.
global_placement -density 0.60 -pad_left 1 -pad_right 1

# Repair at the slow corner, clocks still ideal. The partition views carry
# no slew limit on their pins, so long nets to them are split by length.
estimate_parasitics -placement
repair_design -max_wire_length 100

# Setup is repaired in the functional mode, with the test controls held by
# case analysis. Left free, scan_en is timed at speed across its 6,300 scan
# flops, a transition that no sign-off mode times.
read_mode func
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# legalisation
snap_to_rows
detailed_placement
foreach inst $axil_clock_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
set report [open $::env(TOP_REPORTS)/place_timing.txt w]
puts $report "wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "mode func, corner SS, clocks ideal"
puts $report "partition view [expr {$::env(TOP_PART_LIB) eq "" ? "none, so paths through the partitions are not timed" : $::env(TOP_PART_LIB)}]"
close $report
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(TOP_REPORTS)/place_paths.txt
report_design_area

write_db $::env(TOP_OUT)
