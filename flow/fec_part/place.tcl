source flow/common/load.tcl
source flow/common/report.tcl

set density 0.60
set_routing_layers -signal M2-M6 -clock M4-M6

# port buffers
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L

# timing-driven placement
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage global_place

# repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage place

# an unconstrained endpoint or a supply pin off the grid stops the flow
check_setup -verbose -unconstrained_endpoints > $::env(PART_REPORTS)/check_setup.txt
if {[file size $::env(PART_REPORTS)/check_setup.txt]} {
  error "check_setup: [exec cat $::env(PART_REPORTS)/check_setup.txt]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PART_OUT)
