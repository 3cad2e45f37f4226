# Repair puts new buffers on the net's tree, which at this level often runs
# over a partition, where there is no row. The detailed placer then takes
# the first free site that it finds along that y, which can be the far side
# of the die (first routed top: a buffer of a scan port net in the east
# moved 570 um into the west channel, 2.26 ns of slew). snap_to_rows moves
# every movable cell that is not inside a row to the nearest point of a row
# that fits it, so that legalisation only has to resolve local overlaps.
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
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [$master getWidth]
    # the row whose span holds the cell's lower edge, or the one above it
    set key [expr {$y - ($y - $grid_y) % $row_height}]
    set inside 0
    foreach row_y [list $key [expr {$key + $row_height}]] {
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
  puts "snap_to_rows: $moved cells moved into rows, $far of them by more than 20 um"
}
