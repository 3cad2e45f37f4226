source [file join [file dirname [info script]] flat_load.tcl]

proc report_text {command} {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
}

# worst slack and total negative slack
foreach {check side} {setup max hold min} {
  set text [report_text "report_worst_slack -$side -digits 2"]
  if {![regexp "worst slack $side (-?\[0-9.\]+)\\s*$" $text -> worst]} {
    error "unparsed $check slack: $text"
  }
  set text [report_text "report_tns -$side -digits 2"]
  if {![regexp "tns $side (-?\[0-9.\]+)\\s*$" $text -> total]} {
    error "unparsed $check total negative slack: $text"
  }
  figure ${check}_wns_ps [expr {min(0.0, $worst)}]
  figure ${check}_tns_ps $total
  verdict [expr {$worst >= 0}] ${check}_worst_slack_ps $worst 0
}

# worst paths over the whole tile
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance input_pin} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance input_pin} -digits 1 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 > $reports/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 200 -sort_by_slack -format end -digits 1 > $reports/hold_endpoints.rpt

# paths through a partition pin, into, out of or across the partitions
set boundary [get_pins -of_objects $partitions]
figure boundary_pins [llength $boundary]
foreach {check side} {setup max hold min} {
  report_checks -through $boundary -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 1 > $reports/boundary_$check.rpt
  set file [open $reports/boundary_$check.rpt]
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $file]]
  close $file
  if {![llength $slacks]} {
    error "no $check path through a partition pin in $reports/boundary_$check.rpt"
  }
  set worst [tcl::mathfunc::min {*}[lmap {line value} $slacks {set value}]]
  figure boundary_${check}_worst_slack_ps $worst
}

# Outside shift the SDC takes the scan paths out of setup, since scan_en at
# 0 deselects every scan input. That holds only if each scan flop's SE is
# the constant 0 that case analysis propagates from the port.
if {$mode in {func capture}} {
  set enables [get_pins -hierarchical */SE -filter "direction == input"]
  set enables [lsearch -all -inline -not [lmap pin $enables {
    expr {[string match SDF* [[[$pin instance] cell] name]] ? $pin : ""}
  }] {}]
  set free [lsearch -all -inline -not [lmap pin $enables {
    expr {[sta::pin_sim_logic_value $pin] eq "0" ? "" : [get_full_name $pin]}
  }] {}]
  figure scan_enable_pins [llength $enables]
  verdict [expr {[llength $enables] > 0 && [llength $free] == 0}] scan_enables_held_low \
    [string trim "[llength $free] of [llength $enables] not at 0 [lrange $free 0 4]"] "every SE at 0"
}

source [file join [file dirname [info script]] clock_tree.tcl]

finish "flat timing"
