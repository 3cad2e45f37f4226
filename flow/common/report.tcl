proc report_stage {stage} {
  set block [ord::get_db_block]
  set path $::env(PART_REPORTS)/$stage.txt
  set out [open $path w]

  # slack, setup at the slow corner and hold at the fast one
  set slow [sta::find_scene ss]
  set fast [sta::find_scene ff]
  puts $out "elapsed_s [expr {[clock seconds] - $::stage_start}]"
  puts $out [format "setup_wns_ps %.1f" [expr {min(0, [sta::worst_slack_scene $slow max]) * 1e12}]]
  puts $out [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]]
  puts $out [format "setup_worst_ps %.1f" [expr {[sta::worst_slack_scene $slow max] * 1e12}]]
  puts $out [format "hold_wns_ps %.1f" [expr {min(0, [sta::worst_slack_scene $fast min]) * 1e12}]]
  puts $out [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}]]
  puts $out [format "hold_worst_ps %.1f" [expr {[sta::worst_slack_scene $fast min] * 1e12}]]

  # cells by kind and flavour
  set kinds [dict create]
  set flavours [dict create]
  set cell_area 0
  set macro_area 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr kinds macro
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    switch -regexp -- $name {
      {^TAPCELL} { set kind tap }
      {^SDF} { set kind scan_flop }
      {^(DFF|DHL|DLL)} { set kind flop }
      {^ICG} { set kind clock_gate }
      {^(BUF|HB)} { set kind buffer }
      {^INV} { set kind inverter }
      {^TIE} { set kind tie }
      default { set kind logic }
    }
    dict incr kinds $kind
    set cell_area [expr {$cell_area + $area}]
    if {$kind ne "tap"} {
      regexp {_75t_(\w+)$} $name -> flavour
      dict incr flavours $flavour
      incr count
    }
  }
  dict for {kind number} $kinds {
    puts $out "cells_$kind $number"
  }
  dict for {flavour number} $flavours {
    puts $out [format "flavour_%s %d %.1f%%" $flavour $number [expr {100.0 * $number / $count}]]
  }

  # area and utilization over the core
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  puts $out [format "core_area_um2 %.1f" $core_area]
  puts $out [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  close $out

  report_checks -path_delay max -scenes ss -fields {slew fanout} -digits 1 >> $path
  report_checks -path_delay min -scenes ff -digits 1 >> $path
  puts [exec cat $path]
}
