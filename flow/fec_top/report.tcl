proc report_stage {stage} {
  set path $::env(TOP_REPORTS)/$stage.txt
  set out [open $path w]

  # setup at the slow corner, hold at the fast one, where loaded
  puts $out "elapsed_s [expr {[clock seconds] - $::stage_start}]"
  puts $out "mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]"
  foreach {corner side name} {ss max setup ff min hold} {
    if {$corner ni $::corners} { continue }
    set scene [sta::find_scene $corner]
    puts $out [format "%s_wns_ps %.1f" $name [expr {min(0, [sta::worst_slack_scene $scene $side]) * 1e12}]]
    puts $out [format "%s_tns_ps %.1f" $name [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }

  set count 0
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
      continue
    }
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  puts $out "cells $count"
  puts $out [format "cell_area_um2 %.1f" $area]
  close $out

  if {"ss" in $::corners} {
    report_checks -path_delay max -scenes ss -fields {slew fanout} -digits 1 -group_path_count 3 -sort_by_slack >> $path
  }
  if {"ff" in $::corners} {
    report_checks -path_delay min -scenes ff -digits 1 -group_path_count 3 -sort_by_slack >> $path
  }
  puts [exec cat $path]
}
set ::stage_start [clock seconds]

# A partition's own insertion is the midpoint of its view's clock tree
# paths; its registers lie between the two.
proc view_insertion {lib} {
  set text [exec cat $lib]
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> late
  return [expr {($early + $late) / 2.0 * 1e-12}]
}

proc partition_arrival {partitions} {
  sta::worst_slack_cmd max
  set sum 0
  foreach inst $partitions {
    set pin [get_pins [$inst getName]/clk]
    set vertex [lindex [$pin vertices] 0]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] clk ss]}]
  }
  return [expr {$sum / [llength $partitions]}]
}

proc register_arrival {clock} {
  lassign [::clock_arrival::measure $clock] - - means
  return [dict get $means ss]
}
