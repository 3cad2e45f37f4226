# Register and clock gate clock pins, each as {iterm distance_um shared}:
# the Manhattan distance from the net's driver (or the port), and whether
# that net also drives clock buffers. Partition clock pins are left out.
proc clock_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || !([$master isSequential] || [string match ICG* [$master getName]])} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] - driver_x driver_y
    } elseif {[llength [$net getBTerms]]} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      error "clock sinks: no driver on [$net getName] at [$iterm getName]"
    }
    lassign [$iterm getAvgXY] - x y
    set shared 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match {BUF*} [[[$load getInst] getMaster] getName]]} {
        set shared 1
        break
      }
    }
    lappend sinks [list $iterm [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] $shared]
  }
  return $sinks
}

# Slew at SS, as estimated, and distance of every clock sink. A pin that
# reads no slew fails too, so that an untimed pin cannot pass.
proc check_clock_sinks {slew_limit distance_limit} {
  set sinks [clock_sinks]
  if {[llength $sinks] == 0} {
    error "clock sinks: none found"
  }
  set misses 0
  set worst_slew 0.0
  set worst_pin none
  set worst_distance 0.0
  set far_pin none
  foreach sink $sinks {
    lassign $sink iterm distance
    set pin [sta::find_pin [$iterm getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    if {$slew <= 0.0 || $slew > $slew_limit || $distance > $distance_limit} {
      puts [format "clock sink over its limit: %s on %s from %s, %.1f um, fanout %d, %.1f ps" \
        [$iterm getName] [$net getName] $driver_name $distance [expr {[$net getITermCount] - 1}] $slew]
      incr misses
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [$iterm getName]
    }
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set far_pin [$iterm getName]
    }
  }
  puts [format "clock sinks: %d pins, worst slew %.1f ps at %s, farthest %.1f um at %s" \
    [llength $sinks] $worst_slew $worst_pin $worst_distance $far_pin]
  if {$misses} {
    error "clock sinks: $misses over $slew_limit ps of slew at SS or $distance_limit um from the driver"
  }
}
