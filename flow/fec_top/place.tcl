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
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# legalisation
snap_to_rows
detailed_placement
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
