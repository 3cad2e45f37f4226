# Repeater pairs that join the south or north channel to the spine across
# a partition move into the nearest channel between partitions. Global
# routing finds no vertical capacity over a partition, and routing the
# pairs that placement left straight across P0 (the AXI read word into the
# spine) overflowed on every iteration. Repair places its new pairs the
# same way, on the net's Steiner tree over the partition (sixth top run:
# wire873, wire4878 and wire1247 from the global routing stage's repair,
# 123 um apart across P0 and routed about 250 um round it on M2 and M3,
# 451 ps of slew), so the move runs again after each repair.
proc crossing_region {y spine_bottom spine_top} {
  expr {$y < $spine_bottom ? "south" : ($y > $spine_top ? "north" : "spine")}
}

proc crossing_repeater {inst} {
  set master [$inst getMaster]
  expr {[string match BUF* [$master getName]] && ![$inst isDoNotTouch]}
}

proc move_crossing_pairs {} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fec_part"} {
      lappend rows [$inst getBBox]
    }
  }
  set gaps [lsort -real [lmap box $rows {ord::dbu_to_microns [$box xMin]}]]
  set ends [lsort -real [lmap box $rows {ord::dbu_to_microns [$box xMax]}]]
  set channel_x [list [expr {[lindex $gaps 0] / 2}]]
  foreach start [lrange [lsort -unique -real $gaps] 1 end] end [lrange [lsort -unique -real $ends] 0 end-1] {
    lappend channel_x [expr {($start + $end) / 2}]
  }
  lappend channel_x [expr {([ord::dbu_to_microns [[$block getDieArea] xMax]] + [lindex $ends end]) / 2}]
  set half [expr {[[$block getDieArea] yMax] / 2}]
  set spine_bottom [tcl::mathfunc::min {*}[lmap box $rows {expr {[$box yMax] < $half ? [$box yMax] : 1e12}}]]
  set spine_top [tcl::mathfunc::max {*}[lmap box $rows {expr {[$box yMin] > $half ? [$box yMin] : -1}}]]

  set moved 0
  set left {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
      continue
    }
    lassign [$net getITerms] first second
    lassign [$first getAvgXY] - x1 y1
    lassign [$second getAvgXY] - x2 y2
    if {[crossing_region $y1 $spine_bottom $spine_top] eq [crossing_region $y2 $spine_bottom $spine_top]} {
      continue
    }
    set over 0
    foreach box $rows {
      set low [expr {min($y1, $y2)}]
      set high [expr {max($y1, $y2)}]
      if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] < min($x1, $x2) && [$box xMax] > max($x1, $x2)} {
        set over 1
      }
    }
    if {!$over} {
      continue
    }
    set a [$first getInst]
    set b [$second getInst]
    if {![crossing_repeater $a] || ![crossing_repeater $b]} {
      lappend left [$net getName]
      continue
    }
    set middle [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]]
    set nearest [lindex $channel_x 0]
    foreach x $channel_x {
      if {abs($x - $middle) < abs($nearest - $middle)} {
        set nearest $x
      }
    }
    foreach inst [list $a $b] {
      lassign [$inst getLocation] - y
      $inst setLocation [ord::microns_to_dbu [expr {$nearest - 0.5}]] $y
    }
    incr moved
  }
  puts "repeater pairs moved off the partitions: $moved; crossing nets without a repeater pair: [llength $left] $left"
  return $moved
}
