set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# Placement reads the slow corner alone. From the clock tree on, the fast
# corner comes in too, for hold, with the partition's view of each corner.
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "ss"}]
set part_lib [expr {[info exists ::env(TOP_PART_LIB)] ? $::env(TOP_PART_LIB) : ""}]
if {[info exists ::env(TOP_CORNERS)]} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [string toupper $corner]
  set options [expr {[info exists ::env(TOP_CORNERS)] ? [list -corner $corner] : {}}]
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${process}_nldm_*]] {
    read_liberty {*}$options $lib
  }
  if {$part_lib ne ""} {
    read_liberty {*}$options [string map [list _ss.lib _$corner.lib] $part_lib]
  }
}

read_db $::env(TOP_IN)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
file mkdir $::env(TOP_REPORTS)

# Each mode is timed on its own constraints. read_sdc adds to those already
# read (top run 14: in the ECO, shift kept the functional mode's false hold
# paths from the reset ports and the capture mode's constants on them), so
# a new mode first takes back the session's exceptions and case analysis,
# as written out by write_sdc. Clocks, port delays, drive and load are set
# again by every mode. A port delay with a reference pin can't be taken
# back (OpenSTA), so no mode without reset port delays (func, flow)
# follows one with them (capture, shift).
namespace eval ::mode_undo {
  variable exception_options {-setup 0 -hold 0 -rise 0 -fall 0 -from 1 -to 1 -through 1
    -rise_from 1 -fall_from 1 -rise_to 1 -fall_to 1 -rise_through 1 -fall_through 1
    -ignore_clock_latency - -start - -end - -reset_path -}

  proc exception {arguments} {
    variable exception_options
    set options {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      if {[string index $word 0] ne "-" || [string is double -strict $word]} {
        continue
      }
      if {![dict exists $exception_options $word]} {
        error "read_mode: no undo for exception option $word"
      }
      switch [dict get $exception_options $word] {
        0 { lappend options $word }
        1 { lappend options $word [lindex $arguments [incr i]] }
      }
    }
    ::unset_path_exceptions {*}$options
  }

  proc set_false_path {args} { exception $args }
  proc set_multicycle_path {args} { exception $args }
  proc set_max_delay {args} { exception [concat $args -setup] }
  proc set_min_delay {args} { exception [concat $args -hold] }
  proc set_case_analysis {value pins} { ::unset_case_analysis $pins }
  proc set_logic_zero {pins} { ::unset_case_analysis $pins }
  proc set_logic_one {pins} { ::unset_case_analysis $pins }
  proc set_logic_dc {pins} { error "read_mode: logic_dc pins can't be taken back" }
  foreach command {current_design create_clock create_generated_clock set_propagated_clock
      set_clock_uncertainty set_clock_latency set_input_delay set_output_delay
      set_timing_derate set_load set_driving_cell} {
    proc $command {args} {}
  }
}

set ::mode_current [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

proc read_mode {mode} {
  if {$mode in {func flow} && $::mode_current in {capture shift}} {
    error "read_mode: $mode after $::mode_current keeps the reset ports' input delays"
  }
  set file [file tempfile path mode_undo.sdc]
  close $file
  write_sdc -no_timestamp $path
  namespace eval ::mode_undo [list source $path]
  file delete $path
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  read_sdc $::env(TOP_SDC)
  set ::mode_current $mode
}
