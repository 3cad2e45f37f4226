# One session of the mode check: the constraints after each mode of
# MODE_SEQUENCE, or a single mode read in a fresh session.
if {[info exists ::env(MODE_TREE)] && $::env(MODE_TREE)} {
  set ::clock_tree_built 1
}
set sequence $::env(MODE_SEQUENCE)
set first [lindex $sequence 0]
if {$first eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $first
}
source flow/fec_top/load.tcl

proc save {name} {
  write_sdc -no_timestamp $::env(MODE_OUT)/$name.sdc
}

save [format %02d_%s 0 $first]
set step 0
foreach mode [lrange $sequence 1 end] {
  incr step
  if {[info exists ::env(MODE_PLAIN)] && $::env(MODE_PLAIN)} {
    if {$mode eq "flow"} {
      unset -nocomplain ::env(SIGNOFF_MODE)
    } else {
      set ::env(SIGNOFF_MODE) $mode
    }
    read_sdc $::env(TOP_SDC)
  } else {
    read_mode $mode
  }
  save [format %02d_%s $step $mode]
}
