# the placed database has no clock tree yet, so its views take ideal clocks
set placed [string match *place.odb $::env(PART_IN)]
if {!$placed} {
  set ::clock_tree_built 1
}
source flow/common/load.tcl

# one corner a session, since a view written with several loaded takes the
# slow clock-to-output at every corner
set corner $::env(PART_CORNERS)
if {$placed} {
  estimate_parasitics -placement
} elseif {[info exists ::env(PART_SPEF)] && $::env(PART_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(PART_SPEF)

  # every driver with a load must have its extracted wire
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "partially annotated drivers in $::env(PART_SPEF)"
  }
  set bare 0
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet [string map {\\/ /} $name]]
      if {[llength $pin] && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] > 1} {
        incr bare
      }
    }
  }
  if {$bare} {
    error "$bare loaded drivers without parasitics in $::env(PART_SPEF)"
  }
} else {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}
# The view's clock-to-output arcs take the partition's own insertion at a
# single clock slew, so clk gets the slew that the top gives the partition
# pins. At 0 ps the view read the outputs 9 ps early at 45 ps of slew and
# 18 ps early at 150 ps against the routed partition.
if {!$placed && [info exists ::env(PART_CLOCK_SLEW)] && $::env(PART_CLOCK_SLEW) ne ""} {
  set_input_transition $::env(PART_CLOCK_SLEW) [get_ports clk]
}
write_timing_model -library_name fec_part_$corner -cell_name fec_part $::env(PART_VIEW_DIR)/fec_part_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(PART_VIEW_DIR)/fec_part.lef
}
