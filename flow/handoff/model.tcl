source flow/handoff/load.tcl

# every driver with a load must have its extracted wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set name [string map {\\/ /} $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "partially annotated drivers in $::env(HANDOFF_SPEF_[string toupper $::env(HANDOFF_CORNERS)])"
}
if {[llength $bare]} {
  error "[llength $bare] loaded drivers without parasitics: [lrange $bare 0 4]"
}

# one corner a session: with several loaded, every view takes the slow delays
set corner $::env(HANDOFF_CORNERS)
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_OUT)
