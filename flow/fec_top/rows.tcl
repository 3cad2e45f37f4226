# Repair puts new buffers on the net's tree, which at this level often runs
# over a partition, where there is no row. The detailed placer then takes
# the first free site that it finds along that y, which can be the far side
# of the die (first routed top: a buffer of a scan port net in the east
# moved 570 um into the west channel, 2.26 ns of slew). snap_to_rows moves
# every movable cell that is not inside a row to the nearest point of a row
# that fits it, so that legalisation only has to resolve local overlaps.
#
# The resizer also finds a legal site for its own buffers, searching along
# the row first, so a buffer can stand in a row and still lie hundreds of um
# from its net (second top run: a scan_out repeater in the west channel,
# 1.15 ns). A buffer or inverter more than 20 um outside the box of the
# pins that it connects is therefore moved too, to the row point nearest to
# that box.
proc pin_box {inst} {
  set box {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set found [$other getAvgXY]
      if {[lindex $found 0]} {
        set xy [lrange $found 1 2]
      } else {
        set other_box [[$other getInst] getBBox]
        set xy [list [expr {([$other_box xMin] + [$other_box xMax]) / 2}] [expr {([$other_box yMin] + [$other_box yMax]) / 2}]]
      }
      set box [grow $box {*}$xy]
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        set pin_box [$pin getBBox]
        set box [grow $box [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      }
    }
  }
  return $box
}

proc grow {box x y} {
  if {$box eq {}} {
    return [list $x $y $x $y]
  }
  lassign $box x1 y1 x2 y2
  return [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
}

proc snap_to_rows {} {
  set block [ord::get_db_block]
  set rows {}
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set segment [list [$box xMin] [$box xMax] [$box yMin]]
    dict lappend rows [$box yMin] $segment
    lappend segments $segment
  }
  set first [lindex [$block getRows] 0]
  set row_height [[$first getSite] getHeight]
  set grid_y [expr {[[$first getBBox] yMin] % $row_height}]
  foreach y [dict keys $rows] {
    if {$y % $row_height != $grid_y} {
      error "snap_to_rows: row at $y is off the common row grid"
    }
  }
  set moved 0
  set far 0
  set strays 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [$master getWidth]
    # a buffer far outside the box of its pins aims at that box
    set stray 0
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set pins [pin_box $inst]
      if {$pins ne {}} {
        lassign $pins px1 py1 px2 py2
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set tx [expr {min(max($cx, $px1), $px2)}]
        set ty [expr {min(max($cy, $py1), $py2)}]
        if {abs($tx - $cx) + abs($ty - $cy) > 20000} {
          set stray 1
          set x [expr {$tx - $width / 2}]
          set y [expr {$ty - [$master getHeight] / 2}]
          incr strays
        }
      }
    }
    # the row whose span holds the cell's lower edge, or the one above it
    set key [expr {$y - ($y - $grid_y) % $row_height}]
    set inside 0
    if {$stray} {
      set row_candidates {}
    } else {
      set row_candidates [list $key [expr {$key + $row_height}]]
    }
    foreach row_y $row_candidates {
      if {![dict exists $rows $row_y]} {
        continue
      }
      foreach segment [dict get $rows $row_y] {
        lassign $segment x1 x2
        if {$x >= $x1 && $x + $width <= $x2} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      continue
    }
    set best {}
    set best_distance 1e18
    foreach segment $segments {
      lassign $segment x1 x2 y1
      if {$x2 - $x1 < $width} {
        continue
      }
      set nx [expr {min(max($x, $x1), $x2 - $width)}]
      set distance [expr {abs($nx - $x) + abs($y1 - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $nx $y1]
      }
    }
    if {$best eq {}} {
      error "snap_to_rows: no row fits [$inst getName]"
    }
    $inst setLocation {*}$best
    incr moved
    if {$best_distance > 20000} {
      incr far
    }
  }
  puts "snap_to_rows: $moved cells moved into rows, $far of them by more than 20 um, $strays buffers far from their pins"
}
