# A bad copy of a routed top for the threshold-voltage stage's checks
# (tests/vt/negative.sh): four BUFx4 stages in front of the clock pin of
# the output port register clocked nearest the domain's mean, so that it is
# clocked far from it, and eight BUFx2 stages in front of the data pin of the
# worst setup endpoint at SS in func, so that setup fails.
set ::clock_tree_built 1
source flow/fec_top/load.tcl
if {$::env(TOP_SPEF) eq "placement"} {
  estimate_parasitics -placement
  source flow/fec_top/trunk.tcl
  trunk_parasitics
} else {
  read_spef $::env(TOP_SPEF)
}
set_propagated_clock [all_clocks]

# the output port register clocked nearest the domain's mean
set mean [expr {[mean_clock_arrival clk] * 1e-12}]
set clock_pin {}
set nearest 1.0
foreach path_end [find_timing_paths -to [get_ports out_*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {[string first / [get_full_name $start]] < 0} continue
  set pin [get_pins -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set off [expr {abs([dict get $times clk ss] - $mean)}]
  if {$off < $nearest} {
    set nearest $off
    set clock_pin $pin
  }
}
if {$clock_pin eq ""} {
  error "bad copy: no output port register"
}
puts [format "bad copy: %s %.1f ps from the mean" [get_full_name $clock_pin] [expr {$nearest * 1e12}]]
puts "bad copy: clock delay in front of [get_full_name $clock_pin]"
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $clock_pin] \
    -buffer_name bad_clock_$stage -net_name bad_clock_${stage}_net
}

set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set data_pin [get_property $worst endpoint]
puts "bad copy: data delay in front of [get_full_name $data_pin]"
for {set stage 0} {$stage < 8} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $data_pin] \
    -buffer_name bad_data_$stage -net_name bad_data_${stage}_net
}
write_db $::env(TOP_OUT)
